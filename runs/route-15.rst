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

Not yet run
-----------

The routed ECO's detailed route was in its second iteration (16,844
violations after the first, against 15,600 on ``route-13``) when this
record was written. The second swap ECO, fill, the final report, the GDS,
the whole ``signoff`` run, the project's own checks and the hand-off views
with the earliest models have not been run on ``route-15``. ``make
signoff`` goes on from the routed ECO's route, since every stage before it
has its result.

Function checks of the RTL
--------------------------

``signoff run --only lock,design,bench,coverage,mutants`` on ``87eccf1``:
bench 16 of 16 items (12 runs), coverage 99.32% of lines and 98.87% of
branches, mutants 93.3% (28 of 30) and 90% (18 of 20), carrier 28,907
cycles, worst block 23 cycles over its bound. Model tests: 84 passed and
the 2 expected failures. Four-state reset check: passed.
