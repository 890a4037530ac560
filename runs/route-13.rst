route-13: release 1.0, make signoff on a clean checkout
=======================================================

``route-13`` is the layout that ``make signoff`` built in a clean clone of
the repository, in a ``build/`` folder of its own, from synthesis to GDS,
followed by the whole ``signoff`` run and the project's own checks
(``tests/run_signoff.sh``). Synthesis through global route ran at
``4d172e7``; the clone was then brought to ``7089111`` and the same
``make signoff`` went on from the detailed route. No file that synthesis,
floorplan, placement, clock tree or global route read differs between the
two commits (the Makefile changed only in its routed-ECO settings and the
own checks' script), so the whole layout is the flow of ``7089111``. Its
RTL is that of ``bc27aae``. Default settings throughout: eight threads, the
routed ECO's route at six (``ECO_ROUTE_CORES``), ``ECO_TRUNK_GUIDES = 0``.

It is a new layout, not a copy of ``route-11``: synthesis is identical but
for source paths, while detailed placement ended 0.4 um longer in wire
length and the global route 1 um longer, and every later stage follows
from there.

Stage times
-----------

From the flow's logs and result files (wall clock)::

    synthesis 6.0 min, floorplan 3.2 min, placement 43.1 min, clock tree 21.3 min,
      clock balance on a global route of the tree about 6 min, global route 29.4 min
    detailed route 83.2 min (1:23:13), peak 45.6 GB by the router (46.7 GB resident)
    fill 0.3 min, first swap ECO 6.0 min
    routed ECO: repair 5.1 min, detailed route 60.5 min in one try (peak 45.3 GB)
    second swap ECO 5.5 min, fill and final report 10.0 min, GDS 0.4 min
    make signoff from the detailed route to GDS: 2 h 50 min (16:56 to 19:46)

The routed ECO's route ran once: the router stopped on no pin without
access (DRT-1231), where ``route-11`` stopped twice and ``route-12`` three
times. The stops depend on the layout, not on the flow.

Detailed route
--------------

::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1299810 um.

First swap ECO
--------------

::

    [INFO FLW-0960] Before the ECO: setup -51.1 ps, hold -7.2 ps.
    [INFO FLW-0963] Setup round 1: 245 cells to SLVT, worst setup 3.5 ps.
    [INFO FLW-0975] Slew round 1: 2 drivers one flavour faster, 66 pins over their slew limit.
    [INFO FLW-0965] After the ECO: setup 3.5 ps, hold -7.2 ps, 66 pins over their slew limit; 245 setup, 2 slew and 23 hold swaps.

``route-11`` (through ``route-10``) read -43.5 ps before and +4.5 ps after.

Routed ECO
----------

Repair (``flow/eco_route.tcl``)::

    [INFO FLW-1000] Before the routed ECO: setup 3.5 ps, hold -12.3 ps, 66 pins over their slew limit.
    [INFO FLW-1011] 13 clock leaves split with 42 copies of their buffers.
    [INFO RSZ-0038] Inserted 43 buffers in 42 nets.
    [INFO FLW-1009] 1 nets over their slew limit split with 5 buffers.
    [INFO FLW-1000] After setup repair: setup 5.2 ps, hold -40.3 ps, 0 pins over their slew limit.
    [INFO RSZ-0032] Inserted 191 hold buffers.
    [INFO FLW-1000] After hold repair: setup 5.2 ps, hold 10.0 ps, 0 pins over their slew limit.
    [INFO FLW-1004] 496 cells added and 1 resized; 163266 cells locked.
    [INFO FLW-1008] 3165 nets of neighbouring cells routed again.
    [INFO FLW-1005] 4087 nets changed, 3591 wires removed.

Route, one try::

    15600, 1233, 698, 26, 0 violations; 60.5 min, peak 45.3 GB
    Total wire length = 1299524 um; 0 antenna violations

Second swap ECO
---------------

::

    [INFO FLW-0960] Before the ECO: setup 6.1 ps, hold -2.9 ps.
    [INFO FLW-0963] Setup round 1: 9 cells to SLVT, worst setup 6.1 ps.
    [INFO FLW-0964] Hold round 1: 27 cells one flavour slower, worst hold 3.3 ps.
    [INFO FLW-0964] Hold round 2: 0 cells one flavour slower, worst hold 3.3 ps.
    [INFO FLW-0965] After the ECO: setup 6.1 ps, hold 3.3 ps, 0 pins over their slew limit; 9 setup, 0 slew and 27 hold swaps.

The hold margin of 10 ps (``ECO_FINAL_HOLD_MARGIN``) was not reached: after
the first round no cell on the worst hold paths had a slower flavour left,
so the swaps stopped at +3.3 ps by the flow's extraction.

Whole sign-off run
------------------

``make signoff`` ran ``signoff run signoff/cimbalom_mud.toml --record -j 10``
in the background beside the own checks, after the feed points. It took
73 minutes (19:46 to 20:59), as long as its ir check (4,380 s), and ended::

    SIGNOFF PASS cimbalom_mud: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

Lock is not applicable here because the clone has no locked copy beside
it, so the command compared nothing. The checkout that holds the same
``signoff/`` files ends ``signoff lock`` with ``LOCK PASS``. Frozen, antenna, rebuilt, levels and
faults have nothing to judge on this kit and configuration, and record
wrote runs/signoff.csv. Its main items::

    pass setup/func/SS: 0.006126 ns, u_port_detector/total_first$_DFFE_PP_/QN to u_port_detector/energy[20]$_DFFE_PP_/D
    pass hold/func/FF: 0.00485 ns, u_estimate_writer/estimate_write_data[1056]$_DFFE_PP_/QN
      to u_estimate_writer/estimate_write_data[1096]$_DFFE_PP_/SI
    pass hold/func/TT: 0.01641 ns; hold/func/SS: 0.020419 ns
    pass setup/shift/SS: 0.2187 ns, core_rst_n to u_port_detector/step[2]$_SDFFE_PP0P_/D
    pass slew/func/TT (clocks): 55.348 ps (at most 60), u_estimate_writer/estimate_write_data[808]$_DFFE_PP_/CLK; 0 of 19627 pins over
    pass port_skew/func/SS/clk_core: 0.019929 ns (at most 0.04705); 0 of 286 port registers over
    pass slew/func/SS (electrical): 0 pins over; worst u_egress/_08488_/B 0.2937 ns (at most 0.32)
    pass drop/VDD: 1.7921 % (at most 2), 11.3 mV at u_coef/u_ram
    pass drop/VSS: 1.6381 % (at most 2), 10.3 mV at u_coef/u_ram
    pass total (power): 171.8 mW on the run test=workload, mode func, corner SS
    pass cells (size): 1.4402e+05 cells (at most 1.5e+05)
    pass mutants all: 93.333 % (28 of 30); control: 90 % (18 of 20)
    pass coverage lines: 99.32 %; branches: 98.865 %
    pass routing: 0 of 165917 signal nets open, 0 violations, 0 shorts

Setup at SS is set by the detector's energy registers, as on ``route-11``
(+7.1 ps there); hold at FF by a scan path between two estimate-writer
registers, at the +4.9 ps that the flow's extraction read as +3.3 ps. The
drop is that of ``route-11``: the grid is the same and the ECO cells draw
little. Cell area 22,509 um^2, wire 1,299,520 um (runs/signoff.csv).

Clock tree, routed
------------------

The project's clock report on ``6_final.odb`` (``make report-clocks``, the
``clocks_ss`` and ``clocks_ff`` steps of ``make signoff``):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - ``clk_core`` insertion, min / mean / max
     - 350 ps at SS
     - 427.2 / 451.1 / 501.5 ps, missed
     - 274.5 / 291.5 / 335.7 ps
   * - ``clk_core`` skew, SRAMs included
     - 80 ps
     - 74.3 ps over 18,573 sinks, met
     - 61.2 ps, met
   * - SRAM clocks ahead of their registers
     - 0 to 40 ps
     - 11.3 to 30.8 ps, every SRAM, met
     - 2.3 to 23.8 ps
   * - ``clk_fft`` insertion and skew
     - 350 ps, 80 ps
     - 257.9 ps, 14.8 ps
     - 149.3 ps, 11.0 ps
   * - trunk on M5 to M7
     - 95% of its length
     - 92.40% of 14,676.5 um over 618 nets, missed
     -

``make report-trunk-layers`` counts 1,220.1 um of the trunk below M5 by
segment of the tree (its sum takes each shape's drawn extent, so its total
of 14,878.8 um is above the rule's 14,676.5 um): level 3 452.6 um, level 2
206.8, the builder's cells 174.7, gates 86.7, level 1 83.6, lines 65.7,
delay cells 48.5, other 34.2, feed 7.7.

Root-gated domains (``make report-domains``): every gate sits within 1.7 um
of its registers' centroid, with four levels below it except the detector
and egress domains (4 to 5) and the sequencer (4 to 10, its SRAM taps).

Hold cells and threshold voltages
---------------------------------

``make report-hold-cells``: 8,108 hold cells (SRAM inputs 4,831, scan inputs
2,472, functional 805; ``route-11``: 8,106). ``make report-vt``: SLVT 23.49%
of 163,763 cells (limit 28%).

Picture
-------

runs/route-13.png is the placement picture of the final database by unit
(``make plot-placement``), with the macros named and the trunk's routed
wires on top: red on M5 to M7, black on M2 to M4.

Own checks
----------

``tests/run_signoff.sh`` in the same ``make signoff``::

    === feed_points
    PASS feed_points (4 s)
    === signoff (in the background)
    === four_state
    PASS four_state (7 s)
    === scan
    PASS scan (382 s)
    === scan_selftest
    PASS scan_selftest (395 s)
    === product_rules
    OPEN product_rules (40 s), each failing item pending:
      product_rules:trunk: pending (own:*:trunk)
    === clocks_ss
    OPEN clocks_ss (176 s), each failing item pending:
      clocks_ss:insertion: pending (own:clocks_ss:insertion)
      clocks_ss:trunk: pending (own:*:trunk)
    === clocks_ff
    OPEN clocks_ff (156 s), each failing item pending:
      clocks_ff:trunk: pending (own:*:trunk)
    === vt
    PASS vt (8 s)
    === reports_selftest
    OPEN reports_selftest (515 s), each failing item pending:
      reports_selftest:selftest_trunk: pending (own:reports_selftest:selftest_trunk)
    === power
    PASS power (873 s)
    === power_selftest
    PASS power_selftest (572 s)
    === views
    PASS views (1052 s)
    === views_selftest
    PASS views_selftest (1838 s)
    === signoff
    PASS signoff (6014 s)
    === pending rows
    PASS pending rows: each own row matches a failing item
    
    SIGN-OFF CHECKS: 11 passed, 4 open, 0 failed
    Open (pending): product_rules clocks_ss clocks_ff reports_selftest
    SIGN-OFF CHECKS OPEN

The background step's time is counted to the point where the script waited
for it, after the views' self-test; the run itself ended after 73 minutes.

``make power-ratio`` (the ``power`` step)::

    full load 69.69 mW, idle 7.69 mW of standard cells (SRAMs 32.93 and 32.86 mW, not counted)
    POWER PASS: idle standard-cell power is 11.04% of full load, limit 15%

The product-rule report passes padding (40,149 cells, every one with a site
free on each side) and the reserved tracks (831 M6 and 997 M7) and fails the
trunk (92.40%); the reports' self-test catches 9 of 10 faults, and its trunk
case cannot be seen while the good database fails the trunk check. Each of
these failing items has its row in ``signoff/pending``, so the steps count
as open. The compliance report, doc/compliance.rst, was generated from the
same database in the clone at ``7089111`` with a clean tree (``make
compliance-report RUN_NAME=route-13``).

Hand-off views
--------------

``make handoff`` wrote the views in 17.5 minutes, one OpenROAD session per
Liberty corner; its check (``views`` step)::

    PASS manifest.txt: run make-signoff-7089111, commit 708911156a6a (clean), 16 files match their sha256
    PASS cimbalom_mud.lef: outline and 430 pins as in the layout, VDD 395 and VSS 394 shapes on M7, obstructions M1 to M7 with 1828 reserved tracks open
    PASS cimbalom_mud_func_ss.lib: 430 pins, 575 arcs, 1148 values within tolerance of the layout (largest difference +21.8 ps on m_axis_tdata[0]/clock_to_output_max/rise), median clock to output 554.0 ps, earliest clock to output up to 30.3 ps below the latest
    PASS cimbalom_mud_func_tt.lib: 430 pins, 575 arcs, 1148 values within tolerance of the layout (largest difference +14.1 ps on m_axis_tdata[0]/clock_to_output_max/rise), median clock to output 417.9 ps, earliest clock to output up to 21.4 ps below the latest
    PASS cimbalom_mud_func_ff.lib: 430 pins, 575 arcs, 1148 values within tolerance of the layout (largest difference +9.9 ps on m_axis_tdata[136]/clock_to_output_max/rise), median clock to output 343.4 ps, earliest clock to output up to 16.1 ps below the latest
    PASS cimbalom_mud_ss.spef: 165910 *D_NET for 165917 nets
    PASS cimbalom_mud_func.sdc: clk_core 941 ps, clk_fft 2034.5 ps, 1458 SDC commands
    PASS cimbalom_mud_shift.sdc: clk_core 10000 ps, clk_fft 10000 ps, 1458 SDC commands
    PASS cimbalom_mud.gds: 239 structures, top cimbalom_mud, boundary as the layout's outline
    PASS read-back: cimbalom_mud.lef and the ss tt ff models read into OpenROAD

The manifest's checksums of the release views (``build/views/manifest.txt``
of the clone)::

    cimbalom_mud.gds 2afa51bf6e11ab3addcbfd03385b20afd85b4ef27917977c99da85fc01b1f7e2
    cimbalom_mud.lef 9cd115e51117a4663ba52107f14d6027c5c0c5e713f148998d8b2a40b8a62126
    cimbalom_mud.odb 68d13de025e9c6ffc8de6bac0da0afbc9d657c7c48bf9afed13261565a4f91e6
    cimbalom_mud.v 9586d3e9987a7848b7e540c8ce0eb07ba1e86524f8ce64b55f3e573bb2d6a22c
    cimbalom_mud_ff.spef b43c32a09b9c1809e2a19d893a416502ffe0ce5ed4b1425be15a42f238113f61
    cimbalom_mud_func.sdc 0a72c805494fd321efa1c563a6591e1af85774d4993d175cfb3ce16823fbe6ea
    cimbalom_mud_func_ff.lib 114315467c5db64b7f84ececb22d3e17e15d5e7e9e5eebb89838bf0e7fa59db9
    cimbalom_mud_func_ff_ports.csv fcd01eba6e481e169321a870156610834639c7cac71c454e2738d1dcbe9813b0
    cimbalom_mud_func_ss.lib b9b41e460e6ad12f5c7c697fd4a044b3f0deb074c3a74b62501fd1ebdd482ff6
    cimbalom_mud_func_ss_ports.csv b4ddb0996022e3a132e015043bbdad39ee5132e8ded1aa520ac58a78524e77b3
    cimbalom_mud_func_tt.lib 3cd6fa5ba3b60f28535da39d1c1c189e0529960e760df09b1a560d1f96e5e3c8
    cimbalom_mud_func_tt_ports.csv 7ed4ff9df2060d3b4d7f30651efff759d237f4ecfafe203dc9df54a628acfef1
    cimbalom_mud_pg.v 80b4f24b99971a117d263f87beb49554b2d2e90ec0b8733fb5238034d14e7de8
    cimbalom_mud_shift.sdc 3b374c4aa99deed9a52979eb56d262b45733fc4f583011a8515dda96bcaa0fbf
    cimbalom_mud_ss.spef b43c32a09b9c1809e2a19d893a416502ffe0ce5ed4b1425be15a42f238113f61
    cimbalom_mud_tt.spef b43c32a09b9c1809e2a19d893a416502ffe0ce5ed4b1425be15a42f238113f61
    end manifest

The three SPEF files are one extraction, since the platform has one rule
set for every corner, so their checksums are equal.

``make views-selftest`` on the same database (the ``views_selftest`` step):
57 cases passed, 0 failed, in 30.6 minutes.
