route-6: rebuild with the grid of ir-1
======================================

Runs ``place-7``, ``cts-5``, ``grt-5`` and ``route-6`` are one build from
synthesis of ``a821ac6`` (``make place``, ``cts`` and ``grt`` at eight
threads, ``route`` at ten, then ``eco`` and ``finish``). The only change
to the flow of ``route-5`` is the power grid of trial ``ir-1``: M5 straps
every 5.4 um over each SRAM, and M6 and M7 strap groups of four and eight
gaps in place of two and four. The floorplan's grid then has 164 M6 and
395 M7 wires a net, and the floorplan check passes with all 831 M6 and 997
M7 reserved tracks clear.

Stage times, with nothing else of size on the machine until the tree
stage::

    synthesis 6 min, floorplan 4, global placement 24, resize 4,
    detailed placement 7, clock trees and repair 20, global route and
    repair 34

Placement and clock tree
------------------------

Placement ended at -0.1 ps (2 endpoints) in ``func``, as ``place-6`` did
(+0.4 ps). The SRAM clock loop of ``flow/cts_post.tcl`` again did not
settle. Its last round moved four branches and was not measured again::

    [INFO FLW-0948] Round 9: u_estimate2/u_ram clock 81.7 ps ahead of its registers.
    [INFO FLW-0948] Round 9: u_estimate4/u_ram clock -59.9 ps ahead of its registers.
    [INFO FLW-0948] Round 9: u_pilot0/u_ram clock 54.6 ps ahead of its registers.
    [INFO FLW-0948] Round 9: u_pilot2/u_ram clock -46.0 ps ahead of its registers.
    [INFO FLW-0949] 1968 hold cells in front of SRAM inputs.

After the tree's repair (11,938 hold buffers) the worst setup path in
``func`` with placement parasitics was -78.1 ps, into the egress registers
(410 endpoints, -5.47 ns), against -97.5 ps in ``cts-4``.

Global route
------------

Global route ended with no overflow (M2 38.9%, M3 37.0%, M6 18.4% and M7
2.5% of their resources; 16.9% and 2.1% on M6 and M7 with the old grid).
Repair took setup to -1.5 ps (one endpoint) and then added 1,079 hold
buffers, after which the stage's report read -5.35 ps (-0.028 ns).

Detailed route and ECO
----------------------

Detailed routing took 95 minutes at ten threads (162 for ``route-5``, which
shared the machine), with a peak of 46.4 GB::

    [INFO DRT-0199]   Number of violations = 55812.
    [INFO DRT-0199]   Number of violations = 8918.
    [INFO DRT-0199]   Number of violations = 6548.
    [INFO DRT-0199]   Number of violations = 254.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1349606 um.
    [INFO ANT-0002] Found 0 net violations.

The ECO of the flow then took setup from -47.7 to +0.8 ps with 302 swaps to
SLVT. Hold stayed at -9.2 ps: every cell of the failing paths but the
launching register was at the slowest flavour already::

    [INFO FLW-0960] Before the ECO: setup -47.7 ps, hold -9.9 ps.
    [INFO FLW-0965] After the ECO: setup 0.8 ps, hold -9.2 ps, 302 setup and 81 hold swaps.

We also tried an ECO that may slow the launching register of a hold path
and makes the driver of a net over its slew limit one flavour faster. Its
first version also slowed the capturing register, which needs more hold
time as RVT, and hold fell to -11.7 ps in the first round. With only the
launching register, hold reached -4.8 ps after 180 swaps (99 of them
registers), but the session's final setup figure read -1020.9 ps. The same
swaps applied to ``5_3_fillcell.odb`` in a fresh session, with the ECO's
SPEF, read +0.75 ps of setup and -4.78 ps of hold, so the figure came from
incremental timing after register swaps. With a full timing update before
each hold round and before the last figures, the script read the same in
its own session (run on ``route-6``'s routed database in a separate flow
variant)::

    [INFO FLW-0965] After the ECO: setup 0.8 ps, hold -4.8 ps, 86 pins over their slew limit; 302 setup, 4 slew and 180 hold swaps.

The slew swaps made four drivers faster. 75 pins were over their limit
before the setup swaps and 86 after the ECO, and the rest are driven by
SLVT buffers (BUFx10 and BUFx16f) with no faster flavour. This version is
the flow's ECO after ``a821ac6``; the ``route-6`` layout carries the
earlier one, so its sign-off figures below do not include it.

The STA session that loads both corners warns that the RVT fast-corner
Liberty (``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``) has arcs of XOR, XNOR
and half-adder cells that the slow-corner file (``..._211120``) lacks
(STA-1111). The flow's own two-corner figures can differ from sign-off's,
which loads one corner at a time, on paths through those cells.

Sign-off and project checks
---------------------------

The whole ``signoff`` run (``--record``, twelve jobs, 57 minutes) and the
project's checks read ``6_final`` of this build. Routing and drc passed,
but the run ended with SIGNOFF FAIL because the rows of ``route-4`` for
both were still in ``signoff/pending``. With both rows removed, a second
whole run (66 minutes) ended with the same figures and::

    SIGNOFF OPEN cimbalom_mud (not signed off): 24 passed; open: ir, slack, clocks, electrical

The figures of the checks that did not pass, from the first run::

    OPEN  electrical   slew/func/FF: 89 pins over; worst clkbuf_leaf_72_g_lane[1].lane_clk/A 0.3781 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.00526 ns, m_axis_tready to u_egress/entry_data[318]$_DFFE_PP_/D; 9 of 41486 endpoints miss
                       hold/func/FF: -0.009213 ns, u_lane_sequencer/lane_pilots[305]$_DFFE_PP_/QN to g_lane[1]...a[25]$_DFF_P_/SI; 17 endpoints
    OPEN  clocks       port_skew/func/SS/clk_core: 0.080765 ns (at most 0.04705); 5 of 1060 port registers over
    OPEN  ir           drop/VDD: 3.4522 % (at most 2), 21.7 mV at clkbuf_leaf_72_g_lane[1].lane_clk (46.926, 62.91)
    FAIL  routing      nothing fails under the pending row cimbalom_mud:routing: remove the row
    FAIL  drc          nothing fails under the pending row cimbalom_mud:drc: remove the row
    SIGNOFF FAIL cimbalom_mud (not signed off): 22 passed; failed: routing, drc; open: ir, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - ``route-5``
     - ``route-6``
   * - slew over the limit, pins at SS, TT, FF
     - 106, 17, 49
     - 70, 64, 89
   * - hold at SS, TT, FF
     - -2.1, -2.9, -4.6 ps
     - -4.3, -4.9, -9.2 ps
   * - setup, worst mode and corner
     - passes
     - -5.3 ps (``func``, SS)
   * - static drop, VDD and VSS
     - not finished (``route-4``: 2.43%, 4.54%)
     - 3.45%, 1.91%
   * - drc
     - not finished (``route-4``: failed)
     - passes on 173 of 864 windows
   * - router check of ``signoff``
     - not finished (``route-4``: corner spacing)
     - passes
   * - insertion of ``clk_core`` at SS
     - 417.4 ps
     - 432.7 ps
   * - skew of ``clk_core`` at SS, FF
     - 124.4, 80.8 ps
     - 128.3, 72.8 ps
   * - largest SRAM clock lead, latest SRAM at SS
     - 14.3 ps, -104.8 ps
     - 5.4 ps, -117.9 ps
   * - trunk on M5 to M7
     - 94.90% of 15,441 um
     - 93.00% of 16,111.7 um
   * - SLVT share
     - 22.24% of 170,453 cells
     - 21.99% of 171,631 cells
   * - idle against full-load power
     - not run (``route-4``: 10.62%)
     - 10.30% of 78.01 mW

The grid of ``ir-1`` brought VSS under 2% (1.91%, 12.1 mV) but not VDD
(3.45%, 21.7 mV). It took away the hot spot at ``u_coef``, and the worst
nodes now lie in the cell rows: on VDD at the leaf clock buffer
``clkbuf_leaf_72_g_lane[1].lane_clk`` (46.9, 62.9 um), the same cell whose
input breaks the slew limit, and on VSS at ``clkbuf_3_2__f_g_lane[1].lane_clk``
(149.9, 21.6 um). Those places have not been studied yet. The scan
shift passes through all 16 chains on the final netlist, and the padding
and reserved-track items pass.
