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

Detailed route
--------------

Global route ended with no overflow (M2 39.0%, M3 36.9%, M6 16.9% and M7
2.1% of their resources). Detailed routing took 65 minutes for its first
iteration (55,614 violations) and about 45 and 30 for the next two (8,844
and 6,770), against 86 minutes for all six of ``route-4``. It had not ended
when this record was written, so this run has no routed, ECO or sign-off
figures yet.
