route-11: the routed ECO in make finish
=======================================

``route-11`` is ``route-10`` (runs/route-10.rst) taken through the two stages
that ``make finish`` gained at ``9b25c37`` and ``9bc0d9a``: the routed ECO
with buffers (``make eco-route``) and a second threshold-voltage ECO on its
extracted result (``make eco-final``), then fill, the final report and GDS.
The stages up to the first ECO are those of ``route-10``: no file that they
read changed in content since ``4f66f6e`` except the ECO settings that only
the new stages read. Its flow is that of ``9bc0d9a``, its RTL that of
``bc27aae``. The routed ECO ran at six threads (``ECO_ROUTE_CORES``), the
other stages at eight.

Stage times::

    routed ECO, repair 5.5 min
    routed ECO, detailed route: try 1 stopped after 22 min, try 2 after 59 min,
      try 3 completed in 67 min (detailed route 62.6 min, peak 45.6 GB)
    routed ECO in all 2 h 34 min
    second swap ECO 5.8 min, fill and final report 10.9 min, GDS 0.4 min

Routed ECO: repair
------------------

``flow/eco_route.tcl`` read the extracted wires of the first ECO back and
estimated the nets it changed from their placement::

    [INFO FLW-1000] Before the routed ECO: setup 4.5 ps, hold -12.7 ps, 146 pins over their slew limit.
    [INFO FLW-1011] 13 clock leaves split with 38 copies of their buffers.
    [INFO RSZ-0038] Inserted 44 buffers in 43 nets.
    [INFO FLW-1000] After slew repair: setup 4.5 ps, hold -36.5 ps, 42 pins over their slew limit.
    [INFO FLW-1009] 1 nets over their slew limit split with 5 buffers.
    [INFO FLW-1000] After setup repair: setup 6.2 ps, hold -36.5 ps, 0 pins over their slew limit.
    [INFO FLW-1000] After hold repair: setup 6.2 ps, hold 10.0 ps, 0 pins over their slew limit.
    [INFO FLW-1004] 491 cells added and 1 resized; 163266 cells locked.
    [INFO FLW-1008] 3190 nets of neighbouring cells routed again.
    [INFO FLW-1005] 4110 nets changed, 3619 wires removed.

The leaf split is new at ``9b25c37``. Every clock net that drives registers
alone and has a register edge over ``ECO_CLOCK_SLEW`` (50 ps at SS) is cut
at the median of the longer side of its registers' box, again and again,
until each group's half perimeter is at most ``ECO_CLOCK_SPAN_UM`` (40 um).
The group nearest the buffer stays on it and each other group gets a copy of
the buffer at its centroid on the same input net, so no register changes its
number of levels. The threshold sits 10 ps under sign-off's 60 ps at TT
because at the leaves the edge is set by the wire: on ``route-10`` the
worst edge read 170.2 ps at SS and 165.7 ps at TT. The 40 um bound comes
from the leaves of ``route-10``: none of the 746 register leaves with a half
perimeter under 40 um had an edge over 40.8 ps at SS, while the eight over
60 ps spanned 48 to 152 um. The worst leaf,
``clk_core_u_sequencer_l4_258`` (25 registers over 54.6 x 81.8 um), went
to seven copies; ``clk_core_ungated_l4_21`` (22 registers over 110.6 x
41.3 um, among them the two reset synchronizer flops 106 um from the
buffer) to five. The version of ``ecor10c`` halved each leaf once and left
the half with the far registers on the original buffer when the median fell
next to it, which is why it left 11 pins over the limit.

Hold fell from -12.7 to -36.5 ps before its repair, at
``u_estimate2/u_ram/wd_in[20]``: the estimate writer's registers, which
launch the SRAM write data, had slow edges behind the wide leaves, and a
sharp edge reaches them earlier. The hold repair, with
``ECO_ROUTE_HOLD_MARGIN`` = 10 ps, added the hold cells.

Routed ECO: detailed route
--------------------------

The route step runs alone at six threads. When the router stops on a pin
without an access point (DRT-1231), ``make eco-route`` writes that pin to
``5_7_eco_release.txt``, the release step removes the wires of every signal
net of its cell, and the route runs again, keeping each try's log::

    try 1: [ERROR DRT-1231] Pin u_egress/entry_data\[698\]$_DFFE_PP_/SE does not have access point
           (iteration 0, after 17.8 min; the same pin as on ecor10c)
    try 2: [ERROR DRT-1231] Pin u_lane_sequencer/window\[0\]\[127\]$_DFFE_PP_/D does not have access point
           (iteration 2, after about 55 min of routing)
    try 3: 15149, 1340, 730, 10, 8, 0 violations; 62.6 min, peak 45.6 GB
           Total wire length = 1299280 um; 0 antenna violations

No new or moved cell lies within 1.5 um of ``window[0][127]``, and the
database holds access points for both stopped pins before the route, so
the stops are not bounded by where the ECO changed cells. The peak of
45.6 GB at six threads, in the first two iterations, leaves little of the
47 GB machine; nothing else of size may run beside this step.

Sign-off of the routed ECO
--------------------------

A whole ``signoff`` run was started on the layout after the routed ECO and
stopped once its timing, clock and rule checks had reported, since the
second swap ECO below changes the layout::

    FAIL  electrical   13 of 14 items passed   (only: nothing fails under the pending row)
    OPEN  slack        40 of 42 items passed
      fail hold/func/FF: -0.004196 ns (at least 0), u_estimate_writer/estimate_write_data[1032]$_DFFE_PP_/QN
        to u_estimate_writer/estimate_write_data[1046]$_DFFE_PP_/SI; 3 of 41480 endpoints miss, by 0.007208 ns in all
    FAIL  clocks       16 of 17 items passed   (only: nothing fails under the pending row)
    PASS  drc, lvs, rtl, gatesim, equiv, grid, placement, corners, sdc, macros

So the split leaves cleared the clock slew (58 pins over 60 ps on
``route-10``, 11 on ``ecor10c``) and the repair cleared the pin slew (146
pins at FF on ``route-10``). The three hold misses are scan paths between
the writer's registers that the split put on different copies of one leaf:
the routed ECO judged them with those leaves' wires estimated from
placement (+10.0 ps) and sign-off read them routed (-4.2 ps).

Second swap ECO
---------------

``make eco-final`` runs ``flow/eco.tcl`` and ``flow/eco_apply.tcl`` again on
the routed ECO's database with its wires extracted, at a hold margin of
10 ps (``ECO_FINAL_HOLD_MARGIN``). The flow's extraction read the same
-4.2 ps as sign-off::

    [INFO FLW-0960] Before the ECO: setup 7.1 ps, hold -4.2 ps.
    [INFO FLW-0964] Hold round 1: 34 cells one flavour slower, worst hold 5.6 ps.
    [INFO FLW-0965] After the ECO: setup 7.1 ps, hold 5.6 ps, 0 pins over their slew limit; 0 setup, 0 slew and 34 hold swaps.

31 of the 34 are launching scan flops (SDFHx1) taken from LVT to RVT; a
swap keeps the footprint and pins, so no wire moved.

Clock tree, routed
------------------

The project's clock report on ``6_final.odb`` (``make report-clocks``):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - ``clk_core`` insertion, min / mean / max
     - 350 ps at SS
     - 427.0 / 451.3 / 501.4 ps, missed
     - 274.6 / 291.7 / 335.7 ps
   * - ``clk_core`` skew, SRAMs included
     - 80 ps
     - 74.5 ps, met
     - 61.2 ps, met
   * - SRAM clocks ahead of their registers
     - 0 to 40 ps
     - 11.5 to 33.1 ps, every SRAM, met
     - 2.5 to 25.8 ps
   * - ``clk_fft`` insertion and skew
     - 350 ps, 80 ps
     - 257.5 ps, 14.7 ps
     - 149.0 ps, 10.9 ps
   * - trunk on M5 to M7
     - 95% of its length
     - 92.28% of 14,595.3 um over 618 nets, missed
     -

The leaf copies hang on the level-3 nets, which grew the trunk by 453 um
(14,142.3 um on ``route-10``) with its share below M5 about as before.

Hold cells and threshold voltages
---------------------------------

``make report-hold-cells``: 8,106 hold cells (SRAM inputs 4,826, scan inputs
2,473, functional 807; ``route-10``: 7,707). ``make report-vt``: SLVT 23.48%
of 163,758 cells (limit 28%).

Picture
-------

runs/routed.png is the placement picture of the final database by unit
(``make plot-placement``), with the macros named and the trunk's routed
wires on top: red on M5 to M7, black on M2 to M4.

Whole sign-off run
------------------

``signoff run signoff/cimbalom_mud.toml --record`` with ten jobs took
67 minutes, as long as its ir check (4,001 s), and ended::

    SIGNOFF PASS cimbalom_mud: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its main items::

    pass setup/func/SS: 0.007109 ns, u_port_detector/total_first$_DFFE_PP_/QN to u_port_detector/pending[55]$_DFFE_PP_/D
    pass hold/func/FF: 0.005567 ns, u_estimate_writer/estimate_write_data[1032]$_DFFE_PP_/QN
      to u_estimate_writer/estimate_write_data[1046]$_DFFE_PP_/SI
    pass slew/func/TT (clocks): 52.258 ps (at most 60), u_estimate_writer/estimate_write_data[808]$_DFFE_PP_/CLK; 0 of 19627 pins over
    pass port_skew/func/SS/clk_core: 0.017682 ns (at most 0.04705); 0 of 286 port registers over
    pass slew/func/SS (electrical): 0 pins over; worst u_egress/_08488_/B 0.2927 ns (at most 0.32)
    pass drop/VDD: 1.7921 % (at most 2), 11.3 mV at u_coef/u_ram
    pass drop/VSS: 1.6379 % (at most 2), 10.3 mV at u_coef/u_ram
    pass total (power): 171.7 mW on the run test=workload, mode func, corner SS
    pass cells (size): 1.4402e+05 cells (at most 1.5e+05)

Hold at FF is now set by the scan path between the two writer registers
that missed by 4.2 ps before the second swap ECO, at the +5.6 ps that the
flow's extraction gave. The drop is that of ``route-10``: the ECO cells
draw little and the grid is unchanged. Cell area is 22,508 um^2 (``route-10``:
22,457), power 171.7 mW (171.3).

Project checks
--------------

``make power-ratio``::

    full load 69.65 mW, idle 7.66 mW of standard cells (SRAMs 32.93 and 32.86 mW, not counted)
    POWER PASS: idle standard-cell power is 11.00% of full load, limit 15%

Scan shift through all 16 chains and its self-test pass, the four-state
reset check passes, the product-rule report passes padding (40,149 cells)
and the reserved tracks and fails the trunk (92.28%), and the reports'
self-test catches 9 of 10 faults: its trunk case cannot be seen while the
good database fails the trunk check.

``make handoff VIEW_RUN=route-11`` wrote the views in 17.2 minutes and
``make handoff-check`` passed every item, among them::

    PASS cimbalom_mud.lef: outline and 430 pins as in the layout, VDD 395 and VSS 394 shapes on M7, obstructions M1 to M7 with 1828 reserved tracks open
    PASS cimbalom_mud_func_ss.lib: 430 pins, 575 arcs, 1148 values within tolerance of the layout (largest difference +21.8 ps on m_axis_tdata[0]/clock_to_output_max/rise), median clock to output 554.9 ps, earliest clock to output up to 30.3 ps below the latest
    PASS cimbalom_mud_func_ff.lib: 430 pins, 575 arcs, 1148 values within tolerance of the layout (largest difference +9.9 ps on m_axis_tdata[136]/clock_to_output_max/rise), median clock to output 343.7 ps, earliest clock to output up to 16.1 ps below the latest

These views were written while the documents of this record were being
edited, so their manifest names ``9bc0d9a`` as modified; no flow file
differed from ``9bc0d9a``. ``make views-selftest`` on the same database:
57 cases passed, 0 failed.
