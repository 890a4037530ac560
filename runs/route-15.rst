route-15: the repaired ingress resets, laid out with release 1.0's flow
=======================================================================

``route-15`` is the layout of the RTL of ``4ad31bd``, whose ingress FIFO
keeps every word taken across an FFT reset and whose reset pins both mask
``s_axis_tready`` at once (specification, RTL freeze). Its flow is release
1.0's, with the core clock tree of ``7089111`` (``CLOCK_DISTRIBUTION=0``),
and one change to the global route stage that this run needed
(``d90ce22``, below). It was built stage by stage with ``make grt`` and
then ``make signoff`` (``RUN_NAME=route-15``) in the working checkout at
eight threads, on an empty ``build/`` folder.

Why a new run
-------------

The two RTL faults change the FIFO's registers and add a reset
synchronizer on ``clk_fft``, so release 1.0's routed database cannot take
them as a metal change. The FIFO is 0.3% of the cells and its changes are
local, so the run is expected to land close to ``route-13``; every target
that ``route-13`` met must be met again.

Bench runs ``reset_fft_backlog``, ``reset_fft_coef`` and
``reset_core_phase`` fail on the RTL of ``fca06e5`` and pass on
``4ad31bd``, with every earlier run, coverage (99.32% of lines, 98.87% of
branches) and mutants (93.3% and 90%) unchanged.

Stages
------

From the flow's logs (wall clock, eight threads)::

    synthesis 5.3 min, floorplan 3.2 min, placement 44.6 min with repair, place checks 4 min
    clock tree 19.2 min, clock balance on a global route of the tree about 6 min
    global route first try stopped at 8.7 min (DPL-0036); second try 44.5 min, peak 5.9 GB

Synthesis gives 159,476 cells of which the logic cells are counted by the
sign-off ``size`` check; the cell area is 42,678 um^2 before placement.
Placement ends with +0.3 ps of setup with placement parasitics (the place
checks: ``check_floorplan`` 11 of 11, scan 19,615 flops in 16 chains). The
clock tree stage reads -48.7 ps before the global route.

The global route stage stopped in its first try after ``repair_design``::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  u_estimate_writer/wire37965
    [INFO DPL-0035]  u_estimate_writer/wire37977
    [ERROR DPL-0036] Detailed placement failed.

Both are long-wire repeaters that ``repair_design`` put along the writer's
nets over a row of estimate banks, wider than the legalizer's default reach
of 500 sites and 100 rows (27 um each way). ``route-13`` met no such
repeater. The stage's legalizations now reach 100 um in x and 50 um in y
(``flow/route_pre.tcl``); the legalizer searches outward from each cell, so
only cells without a free site within the default reach move further. The
second try legalized every cell::

    [INFO DPL-0005] Max displacement: +/- 1851 sites horizontally, +/- 185 rows vertically.
    Total Placement Failures:          0

After global route: no overflow (24.46% of the routing resources used),
1,597,378 um of global wire, setup -21.6 ps (TNS -0.21 ns) after repair
with the global-route estimate, and 801 hold buffers.

Structure and crossings
-----------------------

A copy of the sign-off configuration pointed at the placed database ran
``structure`` and ``crossings`` before the layout was finished. Structure
passed (6 of 6; 19,615 scan flops, six reset synchronizer stages, 21 clock
gates). Crossings found one stale entry: the FIFO's core side no longer
synchronizes the FFT reset, so ``u_fft_reset_sync.reset_functional``
crosses nowhere. With that entry narrowed to the core reset state
(``ab9bf99``) crossings passed (8 of 8). These are previews on a placed
database; the whole ``signoff`` run judges them again on the final one.

Detailed route
--------------

Eight threads, with ``jemalloc``. Two tree-stage runs at lower priority
shared the machine during its first two iterations (the check of the tree
refactor, eight threads, and a distribution smoke test, four threads), so
its time is longer than it would be alone::

    iteration 0: 58,734 violations, 38.4 min, peak 43.8 GB
    iteration 1: 10,235 violations, 32.2 min, peak 44.5 GB
    iteration 2:  7,603 violations, 18.8 min
    iteration 3:    364 violations, 10.6 min
    iteration 4:     24 violations,  1.7 min
    later:        3, then 0 violations
    detailed route 1 h 43 min, stage 1 h 47.7 min, peak 45.5 GB resident
    Total wire length = 1317676 um.

``make report-timing`` on the routed database (``5_2_route``) extracts the
wires and reads -12.1 ps in ``func``, the figure the swap ECO reads with
its own extraction.

First swap ECO
--------------

::

    [INFO FLW-0960] Before the ECO: setup -12.1 ps, hold -0.5 ps.
    [INFO FLW-0967] Before the ECO: 31 pins over their slew limit.
    [INFO FLW-0963] Setup round 1: 166 cells to SLVT, worst setup -3.4 ps.
    [INFO FLW-0963] Setup round 2: 0 cells to SLVT, worst setup -3.4 ps.
    [INFO FLW-0975] Slew round 1: 2 drivers one flavour faster, 7 pins over their slew limit.
    [INFO FLW-0965] After the ECO: setup -3.4 ps, hold -0.5 ps, 7 pins over their slew limit; 166 setup, 2 slew and 10 hold swaps.

``route-13`` read -51.1 ps before and +3.5 ps after. Here the worst path
has no faster flavour left after the first round, so the routed ECO's
setup repair takes the remaining 3.4 ps.

Routed ECO
----------

Repair (``flow/eco_route.tcl``)::

    [INFO FLW-1000] Before the routed ECO: setup -3.4 ps, hold -0.5 ps, 7 pins over their slew limit.
    [INFO FLW-1011] 10 clock leaves split with 39 copies of their buffers.
    [INFO RSZ-0038] Inserted 56 buffers in 55 nets.
    [INFO FLW-1000] After slew repair: setup -7.8 ps, hold -21.8 ps, 0 pins over their slew limit.
    [INFO FLW-1000] After setup repair: setup 2.4 ps, hold -21.8 ps, 0 pins over their slew limit.
    [INFO RSZ-0032] Inserted 130 hold buffers.
    [INFO FLW-1000] After hold repair: setup 2.4 ps, hold 10.0 ps, 0 pins over their slew limit.
    [INFO FLW-1004] 621 cells added and 1 resized; 164089 cells locked.
    [INFO FLW-1008] 3965 nets of neighbouring cells routed again.
    [INFO FLW-1005] 5173 nets changed, 4551 wires removed.

Routed ECO's route and the second swap ECO
------------------------------------------

The routed ECO's route ran in one try (no DRT-1231 stop), six threads::

    iterations: 16,844, 1,459, 858, 36, 4, 4, then 0 violations
    detailed route 1 h 17 min, peak 45.7 GB resident
    Total wire length = 1316847 um.

The second swap ECO (``make eco-final``, hold margin 10 ps)::

    [INFO FLW-0960] Before the ECO: setup 1.8 ps, hold -9.8 ps.
    [INFO FLW-0964] Hold round 1: 56 cells one flavour slower, worst hold -0.8 ps.
    [INFO FLW-0964] Hold round 2: 0 cells one flavour slower, worst hold -0.8 ps.
    [INFO FLW-0965] After the ECO: setup 1.8 ps, hold -0.8 ps, 0 pins over their slew limit; 2 setup, 0 slew and 56 hold swaps.

The worst hold path had no slower flavour left. Fill, the final report
and the GDS followed (10 min), and ``make signoff`` started the whole
``signoff`` run and the project's own checks on that layout.

First sign-off of route-15: three misses
----------------------------------------

That run was stopped once its timing, electrical and clock results were
in; its remaining steps (the drop analysis and gate-level runs of the
sign-off command, the power ratio and the views) did not finish. What it
showed:

* ``electrical`` failed one item::

      fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_out[13], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more

  The scan stitch joins each ``scan_out`` port to its chain's last
  register after the placer's port buffering, and nothing buffered the
  port. Where that register also feeds logic (here the egress output
  registers, which end ten chains), the port meets logic. On
  ``route-13`` every chain's last register drove its port alone or
  through a long-wire repeater, so the rule held there by chance.

* ``slack`` failed hold at FF in both modes by 0.8 ps on one scan path,
  ``u_estimate_writer/estimate_write_data[634]`` to ``[611]/SI``, the
  figure the second swap ECO had read (-0.8 ps).

* The project's clock check failed the skew at both corners: 82.7 ps at SS
  and 94.4 ps at FF against 80 ps (``route-13``: 74.3 and 61.2 ps). The
  latest registers were all below copies of split leaves. The routed ECO
  splits a wide clock leaf and hangs each copy on the leaf buffer's input
  net at its registers' centroid, so one level-3 net of the sequencer
  (``clk_core_u_sequencer_l3_80``) came to drive eleven leaves over 80 x
  65 um (70.6 fF, 61.5 ps at FF), and its farthest copies came 90 ps after
  the earliest register at FF (per-sink latencies from ``report_clocks``
  with ``REPORT_SINK_FILE``). Every register later than 325 ps at FF hung
  below four such level-3 nets.

The rest of what that run finished passed: lock, size, design, bench,
structure, coverage, equivalence, grid, mutants, lvs, rtl, power, macros,
parasitics, corners, drc, exceptions, constrained, clocks and sdc of the
sign-off command; the feed points (unchanged), the four-state check, scan
shift through all 16 chains and its self-test, the SRAM clock leads
(largest 28.5 ps at SS), ``clk_fft``, the threshold-voltage share, and the
product rules and the reports' self-test each open only on their pending
rows. Insertion read 518.1 ps at SS and the trunk 91.80% of 14,369.2 um,
both pending.

Last routed ECO
---------------

A new scripted stage, ``make eco-last`` (``flow/eco_route.tcl`` with
``ECO_ROUTE_REPAIR=last``), runs on the second swap ECO's result and
routes the changed nets as the routed ECO does:

* every clock leaf buffer whose registers' centroid is more than 30 um
  nearer to another buffer on its driver's level, below the same parent
  (so under the same clock gate), moves to that buffer's output net, and a
  leaf buffer more than 15 um from its registers' centroid moves onto it;
  SRAM clock buffers keep their place;
* every output port that meets logic gets a buffer of its own beside its
  pin (the routed ECO now does this too);
* hold is repaired with buffers to a 5 ps margin by the extracted wires
  (setup repair only if the moves leave a setup miss).

On ``route-15``::

    [INFO FLW-1020] 13 clock leaves moved to a nearer driver, 5 onto their registers.
    [INFO FLW-1000] After the leaf moves: setup 1.8 ps, hold -2.4 ps, 0 pins over their slew limit.
    [INFO FLW-1017] 14 output ports buffered.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-1000] After hold repair: setup 1.8 ps, hold 5.2 ps, 0 pins over their slew limit.
    [INFO FLW-1004] 17 cells added, 0 resized and 5 moved; 164706 cells locked.
    [INFO FLW-1005] 105 nets changed, 86 wires removed.

Among the moves: ``l4_264_split4`` from ``l3_80`` (87.0 um from its
registers) to ``l3_82`` (18.6 um), ``l4_266`` from ``l3_80`` (90.4 um) to
``l3_81`` (4.7 um), and ``l4_271_split1`` from ``l3_82`` (76.9 um) to
``l3_83`` (5.1 um). A first try of this stage, before SRAMs were left out
of the leaf moves, also moved the eleven SRAM clock buffers and was
stopped before its route; another, with only the port buffers and hold,
was ended by the kernel's out-of-memory killer ten minutes into its
route while report runs shared the machine.

Its detailed route (six threads) had 486 violations after the first
iteration and none after the second; like the routed ECO's, each
iteration walks the whole die, so 105 changed nets took as long and as
much memory as 5,173::

    repair 5 min; detailed route 1 h 0 min, peak 45.6 GB resident
    Total wire length = 1316504 um.
    [INFO ANT-0002] Found 0 net violations.

Fill, the final report and the GDS followed, and ``make signoff``
(``RUN_NAME=route-15``) started the whole ``signoff`` run and the
project's own checks on the result. The scan shift check failed at once::

    FAIL chain 10: loop through output_scan_out_10
    tests/scan/scan_shift_tb.sv:26: vvp.tgt error: uwire "scan_out" must have a single driver, found (5).

Where the net before a port carried the port's own name (``scan_out[0]``,
``[10]``, ``[11]`` and ``[12]``, whose chains end in a long-wire
repeater), the stage moved the port to a new net and left the name on the
old one, so the written netlist gave those ports two drivers. The run was
stopped. ``flow/eco_route.tcl`` now renames such a net ``<buffer>_in`` and
gives the port's side the port's name; ``route-15``'s routed database was
brought to the same names by ``flow/patches/route15_port_nets.tcl``
(names only, no wire touched; four nets), and ``make signoff`` ran again
from the fill.

Sign-off of the last ECO's layout
---------------------------------

``make signoff`` ran from the fill at ``cf55028`` (the patched database)
and was stopped at a landing during the drop analysis. In the next session
the fill, final report and GDS were kept and ``tests/run_signoff.sh``
(``RUN_NAME=route-15``, the steps of ``make signoff`` after GDS) ran again
at ``cbc5b46``, which differs from ``cf55028`` in documents and one RTL
comment. The whole ``signoff`` run (``--record``, ten jobs, 83 min)::

    SIGNOFF PASS cimbalom_mud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    slack     setup SS +1.8 ps; hold FF +2.1 ps, TT +14.6 ps, SS +13.1 ps (func; shift the same for hold)
    electrical 13 of 13: no pin over 0.32 ns (worst 0.305 ns at SS), 0 ports meet logic unbuffered
    clocks    16 of 16: clock slew at the registers 43.1 ps, port registers 25.3 ps from the mean at SS
    ir        drop 1.79% (11.3 mV) on VDD, 1.64% (10.3 mV) on VSS, both at u_coef/u_ram
    power     172.5 mW (100.2 mW of it in the SRAMs from the configuration)
    size      144,490 logic cells of 150,000; cell area 22,606 um^2
    mutants   28 of 30 and 18 of 20 caught; gatesim 24 of 24; rtl 7 of 7; routing 0 violations

The sign-off command's mutant run proved mutant 5 (the test enable of
``g_lane[0].u_lane_gate`` inverted at its SE pin) equivalent, as the
function checks of ``87eccf1`` had. The stopped run of the session before
had listed it as a survivor, so its proof does not always finish in the
time the command gives it. The other four survivors are the ones that
``make mutant-proofs`` proves.

The project's own checks in the same run::

    PASS feed_points, four_state, scan (16 chains), scan_selftest, vt (SLVT 23.63% of 164,728 cells), power
    OPEN product_rules, clocks_ss, clocks_ff, reports_selftest, each only on its pending rows
    FAIL views, views_selftest

    PASS skew: clk_core at slow: 74.3 ps over 18571 sinks, limit 80 ps
    PASS skew: clk_core at fast: 61.2 ps over 18571 sinks, limit 80 ps
    PASS sram: clk_core at slow: largest SRAM clock lead 28.6 ps, limit 40 ps
    FAIL insertion: clk_core at slow: 508.3 ps, limit 350 ps          (pending)
    FAIL trunk: 91.76% of 14122.8 um on M5 to M7 over 652 nets, target 95%   (pending)
    POWER PASS: idle standard-cell power is 11.23% of full load, limit 15%

So the leaf moves brought the skew back to ``route-13``'s figures (74.3
and 61.2 ps) and took 9.8 ps off the insertion (518.1 to 508.3 ps). The
trunk share is 0.64 points under ``route-13``'s 92.40%. The SRAM clocks
lead their registers by 7.4 to 28.6 ps at SS and 1.3 to 22.3 ps at FF;
``clk_fft`` reads 269.6 ps of insertion and 18.0 ps of skew at SS. The
hold cells are 8,245 (SRAM inputs 4,625, scan inputs 2,602, functional
1,018; ``make report-hold-cells``).

Hand-off views
--------------

The views check failed on two faults of the models, neither seen on a
routed layout before, since release 1.0's check had no earliest model and
read the latest one at the SDC load alone::

    FAIL cimbalom_mud_func_ss.lib: 20 arcs beyond tolerance of the layout, worst scan_out[1]/core_clk/clock_to_output_max/rise: model 603.1 ps, layout 575.4 ps
    FAIL cimbalom_mud_func_ss_early.lib: 2 arcs beyond tolerance of the layout, worst m_axis_tdata[0]/core_clk/clock_to_output_min/rise: model 576.4 ps, layout 567.0 ps

* ``write_timing_model`` writes every clock to output 3 to 5% later than
  the layout's own timing of the same session. Its path report for
  ``scan_out[1]`` gives 575.4 ps; the model gives 603.1 ps at the same
  load. A debug session wrote the model three times, after
  ``unset_timing_derate``, with derates of 1.0 and with 1.05, and the
  tables came out the same each time, while the timed arrival moved from
  589.3 to 618.8 ps with the derate (``scan_out[8]``). So the tool's
  model does not follow the timing that the layout is signed off with.
  Release 1.0's check passed only because its tolerance (20 ps or 4%) was
  read at the SDC load without the pin's own capacitance, where the two
  errors partly cancelled (largest +21.8 ps on ``route-13``).
* The earliest model is the latest one moved to the earliest arrival at
  the SDC load plus the pin's own capacitance. The script that reads that
  capacitance took a bus group's ``capacitance : 0`` line after the last
  pin of ``m_axis_tdata`` as that pin's, so ``m_axis_tdata[0]`` was moved
  at 8 fF instead of 11.6 fF.

``0f78541`` moves the latest tables to the layout's latest arrivals in the
same way as the earliest ones (the slope stays the tool's), takes bus
groups out of the capacitance reading, and reads the latest model as a
timer does, at the SDC load plus the pin's capacitance, to 1 ps. The views of ``route-15`` written at
``0f78541`` pass the check (23 of 23)::

    PASS cimbalom_mud_func_ss.lib: 430 pins, 576 arcs, 1149 values within tolerance of the layout (largest difference -0.0 ps on s_axis_tdata[67]/setup/fall), median clock to output 582.9 ps
    PASS cimbalom_mud_func_ss_early.lib: OpenSTA times it as the minimum library beside the latest model: 550 earliest and 550 latest clocks to output as the tables give them (within 0.00 ps), the earliest up to 52.5 ps below the latest
    PASS cimbalom_mud_func_tt_early.lib: ... the earliest up to 37.7 ps below the latest
    PASS cimbalom_mud_func_ff_early.lib: ... the earliest up to 30.0 ps below the latest

The check now holds the models to the layout at the SDC load only, where
both are moved; the load slope stays the tool's and is not checked
against the layout. The views self-test (``make views-selftest``) passed
all 67 cases on them.

The hand-off views were written again at ``831dcc5`` with a clean tree
(``make handoff VIEW_RUN=route-15``, 23 of 23 checks passed), and the
self-test ran on them. From the manifest (size in bytes, SHA-256)::

    cimbalom_mud.gds               270482030  7457c9d02b6e9262f15e289192f06ebcb0cd206348e7386aae6ba3e7ac231fa9
    cimbalom_mud.lef                  201090  3a54c4c206c19e3928c601b6622ab42ab3caec15f2c6494d0a3a65848df45eb2
    cimbalom_mud.odb               338972722  65fbc01228164d23add43d8f1640488f99547c8104eb9586e6c855dc9b1d5167
    cimbalom_mud.v                  36871312  12fdd90e5cf57008a04f82e4d0db4562d8e175c483ff924381fc0d5b9340733b
    cimbalom_mud_pg.v               61187796  643ea156990f4bb46f552738d08e3cc9dace6bdc01b3bdc492c6a51958d407d0
    cimbalom_mud_ss.spef           297173682  5deaf9c2f1b0e9b3a0e327c13c327a0e008188aea8bb88665ff05667cce03dc7 (also _tt, _ff)
    cimbalom_mud_func.sdc             217371  48b8d9506b300fcf78ff3d9dbec91a05d7e8ffb80b4d8c4e449c3fbcd0b0fad4
    cimbalom_mud_shift.sdc            206600  2d8f4fa23dd44b407167abcb6cd8bd0aed84b34b69a9b52bde489ce56ffa6b69
    cimbalom_mud_func_ss.lib          390184  4fc1d40d96ee916531b3d9a159a72802bffa0cb7c93bb93a342eaa41f612c730
    cimbalom_mud_func_ss_early.lib    390190  e06ed14c71cb6986923d1892c53924130f56161c05d39bb4f2485acbca6e631d
    cimbalom_mud_func_tt.lib          389543  c2d2d79ee481fe84cf394bbf14e8311a33bf1a6143d7bb9560f0a345711235a8
    cimbalom_mud_func_tt_early.lib    389549  0b8402e124606af097c64380b7a7651eb917113057070de4d9ee9d82be41e178
    cimbalom_mud_func_ff.lib          389145  acdcbf31fea83af5f9dec93ca66d2c6b2e0a0517aeecacbcbbe94a6ac398c279
    cimbalom_mud_func_ff_early.lib    389151  047db6c1554e9c8b22c2ccfd00bd02801d09a88c54d5268f94846818dd5148bc

The database's SHA-256 is the one the compliance report names.

Function checks of the RTL
--------------------------

``signoff run --only lock,design,bench,coverage,mutants`` on ``87eccf1``:
bench 16 of 16 items (12 runs), coverage 99.32% of lines and 98.87% of
branches, mutants 93.3% (28 of 30) and 90% (18 of 20), carrier 28,907
cycles, worst block 23 cycles over its bound. Model tests: 84 passed and
the 2 expected failures. Four-state reset check: passed.
