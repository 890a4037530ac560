route-5: rebuild from synthesis with the register names of the RTL
==================================================================

Runs ``place-6``, ``cts-4``, ``grt-4`` and ``route-5`` are one build from a
clean checkout of ``637b9b9`` (``make place``, ``cts``, ``grt``, ``route``
and ``finish``, eight threads, ten for detailed routing). Three changes since
``route-4`` went into it:

* synthesis maps memories to flops before it merges ports, and one constant
  register bit of ``delay_spread`` became a constant (see the specification,
  RTL freeze), so that the sign-off register comparison can pair every
  register;
* ``flow/cts_post.tcl`` puts each SRAM clock 20 to 40 ps ahead of the mean
  clock of its driving registers, places one hold buffer in front of every
  SRAM input with less than 25 ps of hold slack, removes delay buffers left
  without a load, and buffers every scan input; repair keeps a 20% slew
  margin;
* the ECO chooses its swaps on an extracted copy and applies them to the
  routed database itself (``flow/eco_apply.tcl``). Before, the ECO wrote the
  extracted copy, whose wires had lost the router's 285,296 patches, which
  left M2 shapes out of the GDS (the lvs item of ``route-4``).

Clock tree
----------

The SRAM clock loop did not settle in its ten rounds. Moving a late SRAM
clock up one level of the tree, or adding one delay buffer to an early one,
shifted it by 30 to 140 ps once the cells were legalized, more than the 20 ps
window, and the last round's moves were not measured again::

    [INFO FLW-0948] Round 9: u_estimate2/u_ram clock 81.9 ps ahead of its registers.
    [INFO FLW-0948] Round 9: u_estimate4/u_ram clock -14.2 ps ahead of its registers.
    [INFO FLW-0948] Round 9: u_pilot0/u_ram clock -12.1 ps ahead of its registers.
    [INFO FLW-0948] Round 9: u_pilot2/u_ram clock -10.8 ps ahead of its registers.
    [INFO FLW-0949] 1985 hold cells in front of SRAM inputs.

After the tree's repair the worst setup path at SS (placement parasitics) ran
from ``u_estimate4/u_ram`` to the egress registers, -97.5 ps. The SRAM's
clock arrived at 813 ps, its driving registers at 633 to 825 ps (mean 779),
and the registers that capture its read data at 621 to 644 ps. The late
drivers are ``u_estimate_writer``'s write-data registers on leaves 177 to 191
and 270 to 281 of the sequencer's gated tree, which arrive 180 ps after the
median register (645 ps). The builder's balance across the root gates, which
is the open skew item, is the cause; an SRAM clock set from the mean of its
drivers then takes the difference out of its read paths. Global routing's
estimates and repair took the worst path to -7.9 ps (2 endpoints).

Detailed route and ECO
----------------------

Global route ended with no overflow (M2 39.0%, M3 36.9%, M6 16.9% and M7
2.1% of their resources). Detailed routing took 2 h 42 min at ten threads
(86 minutes for ``route-4``), with a peak of 46.8 GB::

    [INFO DRT-0199]   Number of violations = 55614.
    [INFO DRT-0199]   Number of violations = 8844.
    [INFO DRT-0199]   Number of violations = 6770.
    [INFO DRT-0199]   Number of violations = 289.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1340999 um.

The ECO chose its swaps on an extracted copy and applied them to the routed
database, patches kept::

    [INFO FLW-0960] Before the ECO: setup -18.7 ps, hold -4.6 ps.
    [INFO FLW-0965] After the ECO: setup 0.9 ps, hold -4.6 ps, 229 setup and 5 hold swaps.

Project checks on ``6_final.odb``
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - ``route-4``
     - ``route-5``
   * - insertion of ``clk_core`` at SS
     - 401.3 ps
     - 417.4 ps
   * - skew of ``clk_core`` at SS, FF
     - 159.1, 92.5 ps
     - 124.4, 80.8 ps
   * - largest SRAM clock lead at SS
     - 22.3 ps
     - 14.3 ps
   * - trunk on M5 to M7
     - 95.74%, report failed on five unloaded delay buffers
     - 94.90% of 15,441 um
   * - SLVT share
     - 23.49% of 165,779 cells
     - 22.24% of 170,453 cells
   * - padding, reserved tracks
     - pass
     - pass (40,489 cells, 831 M6 and 997 M7 tracks)

The skew fell by 35 ps at SS and the insertion rose by 16 ps; neither change
has been traced to its cause. The trunk share fell under 95% by 0.1 point,
and the trunk nets have not yet been read one by one.
