route-10: the head's flow to GDS
================================

``route-10`` is the first routed layout of the flow at ``4f66f6e``: the
placement of ``place-10`` (RTL of ``bc27aae``, units in regions), the core
clock tree built to its budget with the balance step on a global route
(``grt-10n``, runs/cts-8.rst), then detailed route, the threshold-voltage
ECO, fill and GDS. No flow file that these stages read changed between
``621c1be``, which built the tree, and ``4f66f6e``. Every stage ran at eight
threads. The stages up to global route were run as variants of the same
build (``place10``, ``cts10n``) and copied into the default results folder
before the ECO, so the make targets of the ECO, fill and the reports read
them from there.

Stage times::

    global placement 16.6 min, resize 3.3, detailed placement and repair 12.1
    global route and repair 22.9 (peak 5.8 GB)
    detailed route 92.9 min at 8 threads, peak 44.1 GB (45.1 GB resident)
    ECO 7.4 min, fill and final report 10.5 min, GDS 0.5 min

The detailed route peaked at 44.1 GB in its first iteration, so it fits
the 47 GB machine at eight threads with little margin. ``route-6`` peaked at 46.4 GB at ten threads.

Detailed route
--------------

Global route ended with no overflow (M2 37.5%, M3 37.8%, M4 23.3%, M5
16.4%, M6 12.4%, M7 3.6%). The router cleared its violations in seven
iterations::

    57076, 10120, 7782, 322, 27, 4, 4, 0 violations
    Total wire length = 1299679 um (route-6: 1349606 um)
    [INFO ANT-0002] Found 0 net violations.

ECO
---

The extracted routed database read -43.5 ps of setup against -30.0 ps after
global route, so the global route's estimate was 13.5 ps optimistic here
(``route-6``: 42 ps). The ECO of ``make finish`` took setup to +4.5 ps with
239 cells swapped to SLVT, and left hold at -7.5 ps and 146 pins over their
slew limit, since a threshold swap cannot lengthen a path enough or speed
up a driver that is already SLVT::

    [INFO FLW-0960] Before the ECO: setup -43.5 ps, hold -7.5 ps.
    [INFO FLW-0967] Before the ECO: 145 pins over their slew limit.
    [INFO FLW-0963] Setup round 1: 239 cells to SLVT, worst setup 4.5 ps.
    [WARNING FLW-0974] u_despreader/place32373 (BUFx10_ASAP7_75t_SL) drives a net over its slew limit and has no faster flavour.
    [WARNING FLW-0974] u_port_detector/wire36810 (BUFx24_ASAP7_75t_SL) drives a net over its slew limit and has no faster flavour.
    [INFO FLW-0965] After the ECO: setup 4.5 ps, hold -7.5 ps, 146 pins over their slew limit; 239 setup, 1 slew and 30 hold swaps.

Clock tree, routed
------------------

The project's clock report on ``6_final.odb`` with the extracted wires read
back (``make report-clocks``):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - ``clk_core`` insertion, min / mean / max
     - 350 ps at SS
     - 426.7 / 451.0 / 501.5 ps, missed
     - 274.4 / 291.5 / 339.6 ps
   * - ``clk_core`` skew, SRAMs included
     - 80 ps
     - 74.8 ps, met
     - 65.3 ps, met
   * - SRAM clocks ahead of their registers
     - 0 to 40 ps
     - 11.5 to 32.5 ps, every SRAM, met
     - 2.5 to 25.6 ps
   * - ``clk_fft`` insertion and skew
     - 350 ps, 80 ps
     - 256.5 ps, 14.0 ps
     - 148.4 ps, 10.8 ps
   * - trunk on M5 to M7
     - 95% of its length
     - 92.49% of 14,142.3 um over 618 nets, missed
     -

Against ``route-6`` (643.1 ps and 203.7 ps at SS) the tree built to the
budget took 141.6 ps off the insertion and 128.9 ps off the skew. The
routed figures came out below the global-route ones of ``grt-10n``
(517.5 ps and 80.5 ps), so skew meets its limit only once routed. Insertion
stays over its limit by 151.5 ps: each segment of the tree is over its
share (specification, Clocks).

Trunk wiring below M5
~~~~~~~~~~~~~~~~~~~~~

``flow/report_trunk_layers.tcl`` lists each trunk net's wiring below M5 and
sums it by segment of the tree. It measures shapes with their end
extensions, so it reads 8.11% below M5 where the rule report reads 7.51%::

    trunk: 618 nets, 14335.8 um, 1163.0 um (8.11%) below M5
      level3  438.1 / 4366.6    level2  208.5 / 3004.1
      builder 151.7 /  890.7    gate     83.4 / 1215.5
      level1   79.1 / 1848.1    line     65.1 / 2250.9
      sram     57.7 /  111.7    delay    48.8 /   87.1
    sequencer_clk                        gate     43.9 / 258.6   M4 21 M3 7
    clk_core_u_sequencer_l2_18_net       level2   41.8 / 197.3   M3 14 M2 9 M4 9
    clk_core_u_sequencer_l2_14_net       level2   40.2 /  42.4   M3 10 M4 11
    clknet_0_u_ingress_fifo\/_3448_      builder  31.6 / 107.1   M4 25 M3 20 M2 13

Most of the part below M5 is on the short nets between the levels below the
root gates (level 2 and level 3: 646.6 um), where the router keeps a net of
a few tens of um on M2 to M4, and on the ingress's synthesized gates, whose
``clk_fft`` builder nets count as trunk because they drive buffers. The
lines to the gates are 97.1% on M5 to M7, the feed 95.0%, the gates' own
nets 93.1% and the first level 95.7%. Constraining the tree's nets above the leaves to M5 to M7 in global
route is the fix to try next; it has not been run.

Hold cells and domains
----------------------

The ECO swaps cells only, so the hold cells are those of ``grt-10n``:
7,707 (SRAM inputs 4,800, scan inputs 2,225, functional 682), against
14,985 in ``route-6`` (SRAM 4,585, scan 7,575, functional 2,825).

Root-gated domains on the routed database (``make report-domains``),
register boxes from the 5th to the 95th percentile:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - box, 5 to 95% (um)
     - levels below the gate
   * - lane 0
     - 1,161
     - 208-275 x 152-204
     - 4
   * - lane 1
     - 1,161
     - 196-271 x 44-104
     - 4
   * - despreader
     - 1,465
     - 51-122 x 135-195
     - 4
   * - detector
     - 8,302
     - 7-130 x 35-230
     - 4 to 5
   * - egress
     - 1,074
     - 263-315 x 151-206
     - 4 to 5
   * - sequencer
     - 4,704
     - 125-311 x 53-245
     - 4 to 10

The report counts up to ten levels below the sequencer's gate; which
branches those are was not examined.

Routed ECO with buffers
-----------------------

``make eco-route`` was tried on copies of this layout. On the first
(``ecor10``) its repair took the slew misses from 146 to 42 pins and hold
from -12.7 to +5.0 ps with 77 added cells, and setup to +6.2 ps. The 42
pins left were all loads of ``u_despreader/place32373``: the repair judges
a net it has not changed by its placement estimate, under which that net
looks within its limit. Its detailed route was killed by the kernel for lack
of memory in the first iteration, at 31.9 GB resident with four threads,
while the whole sign-off run and another global route shared the machine.

Three changes followed, all in ``flow/eco_route.tcl``:

* a net still over its slew limit after the repair is split into groups of
  at most ``ECO_SPLIT_LOADS`` loads by position, each behind a buffer
  (``ECO_SPLIT_BUFFER``) at its centroid: one net, five buffers;
* a clock leaf whose registers see an edge slower than ``ECO_CLOCK_SLEW``
  at SS gets a copy of its buffer on the same input net, which takes the
  registers beyond the median: eight leaves, among them
  ``clk_core_u_sequencer_l4_258`` at 170.2 ps. A first version split
  internal tree nets too and left hold at -44.9 ps before repair; only nets
  that drive registers alone are split now (-31.3 ps before repair);
* cells within ``ECO_NEIGHBOUR_UM`` of a new or moved cell in its row lose
  their wires too, since the first try on ``route-6`` stopped on an
  untouched pin (DRT-1231).

On the second copy (``ecor10c``) the repair then left no pin over its slew
limit and hold at +5.0 ps, with 150 added cells, 1,185 nets to route again
(898 of them neighbours') and setup at +6.2 ps, all in the flow's analysis
with the routed parasitics. Its detailed route, at six threads with
nothing else of size beside it, peaked near 39 GB in the first iteration
and stopped after 20 minutes on another untouched pin::

    [ERROR DRT-1231] Pin u_egress/entry_data\[698\]$_DFFE_PP_/SE does not have access point

The router recomputes pin access for the whole die, so releasing wires
near the changed cells does not bound where it can stop. A retry released
the wires of the five nets of that cell by hand (among them a 31-pin clock
leaf and a 51-pin scan-enable net) and routed again at six threads:
51.8 minutes, peak 43.9 GB, iterations at 6,258, 318 and then no
violations, no antenna violation. On that database (not filled or
finished) the project's clock report reads the same tree figures (501.5 ps,
skew 74.8 ps, SRAM leads up to 32.3 ps at SS) and the trunk 8.44% below M5
by the trunk report (8.11% before). ``signoff run --only
slack,clocks,electrical`` on it, from a scratch copy of the configuration
that names this database::

    PASS  electrical   13 of 13 items passed, 754 s
    FAIL  slack        40 of 42 items passed, 755 s
      fail hold/func/FF: -0.001697 ns (at least 0), u_packet_parser/skid_data[13]$_DFFE_PP_/QN
        to u_ingress_fifo/read_data[25]$_DFFE_PP_/SI; 1 of 41480 endpoints miss
    FAIL  clocks       14 of 16 items passed, 1256 s
      fail slew/func/TT: 118.49 ps (at most 60), u_estimate_writer/estimate_write_data[532]$_DFFE_PP_/CLK; 11 of 19627 pins over
    figures: period_ns=0.941 setup_slack_ns=0.007111 hold_slack_ns=-0.001697

So the routed ECO clears the slew misses, takes the clock-slew misses from
58 to 11 pins (165.7 to 118.5 ps: halving a leaf whose registers span
54.6 x 81.8 um is not enough, the cause is the tree's leaf clusters), keeps
setup (+7.1 ps) and leaves one hold endpoint, which the flow's analysis had
at +5.0 ps: the flow reads hold 6.7 ps better
than sign-off there, more than ``ECO_HOLD_MARGIN`` (5 ps). It is not part
of ``make finish`` yet: the DRT-1231 retry is a manual step, and the hold
margin has to cover the measured difference first. The sign-off misses
above stand for ``route-10``.

Setup after global route
------------------------

``grt-10n`` read -30.0 ps after global route, on 39 endpoints in the
detector (``energy[*]``, ``pending[*]``). All of them launch from the latest
level-2 branch below the detector's gate (``energy_total[*]``,
``total_first``, ``quadrature_total[*]``, clocked at 480 to 484 ps) and are
captured in its earliest (462 to 469 ps), and the derate on about 170 ps of
clock below the gate adds to that. The balance step pads each branch to the
latest sibling within its window and does not look at the data paths.
Dropping the one delay cell on the launching branch would only share the
miss with the paths that branch captures (-10 ps both ways).

Trials at global route (variants ``tree2a`` to ``tree2d``, three threads,
each on the committed tree stage's database) moved single registers to an
earlier or a later leaf by their setup slack after the pad rounds:

.. list-table::
   :header-rows: 1

   * - run
     - WNS at SS (ps)
     - detector worst (ps)
     - skew SS / FF (ps)
     - hold cells
   * - ``grt-10n``
     - -30.0
     - -30.0
     - 80.5 / 64.2
     - 7,707
   * - ``tree2b``, later leaves only
     - -27.9
     - -27.9
     - 74.2 / 63.0
     - 7,871
   * - ``tree2d``, earlier leaves as well
     - -19.5 (``m_axis_tready`` paths)
     - -11.8
     - 87.1 / 67.9
     - 7,959

None met setup without breaking the skew limit or a port path, whose cause
was not found, so the flow keeps the committed balance step. On the routed
layout the ECO's swaps recovered the detector's paths (+4.5 ps at
sign-off).

Project checks and hand-off views
---------------------------------

``make power-ratio`` (gate-level workload of the final netlist with the
extracted wires, SS)::

    full load 69.29 mW, idle 7.57 mW of standard cells (SRAMs 32.93 and 32.86 mW, not counted)
    POWER PASS: idle standard-cell power is 10.92% of full load, limit 15%

``make handoff VIEW_RUN=route-10`` wrote the views in 15.4 minutes and
``make handoff-check`` passed every item, among them::

    PASS manifest.txt: run route-10, commit 30e6bf48ad0c (clean), 16 files match their sha256
    PASS cimbalom_mud.lef: outline and 430 pins as in the layout, VDD 395 and VSS 394 shapes on M7, obstructions M1 to M7 with 1828 reserved tracks open
    PASS cimbalom_mud_func_ss.lib: 430 pins, 575 arcs, 1148 values within tolerance of the layout (largest difference +21.8 ps on m_axis_tdata[0]/clock_to_output_max/rise), median clock to output 554.7 ps, earliest clock to output up to 30.4 ps below the latest
    PASS cimbalom_mud_func_ff.lib: 430 pins, 575 arcs, 1148 values within tolerance of the layout (largest difference +9.9 ps on m_axis_tdata[136]/clock_to_output_max/rise), median clock to output 343.8 ps, earliest clock to output up to 16.2 ps below the latest
    PASS read-back: cimbalom_mud.lef and the ss tt ff models read into OpenROAD

The models carry the latest clock-to-output only, so a hold check at the
top with them is optimistic by up to 30.4 ps at SS, 21.5 ps at TT and
16.2 ps at FF.

Picture
-------

runs/routed.png is the placement picture of the routed database by unit
(``make plot-placement``), with the macros named and the trunk's routed
wires on top: red on M5 to M7, black on M2 to M4.

Whole sign-off run
------------------

``signoff run signoff/cimbalom_mud.toml --record`` with ten jobs took
73 minutes, as long as its ir check (4,363 s, 2.2 million resistors a
rail), beside which the other checks ran. It wrote the figures of runs/signoff.csv and ended::

    SIGNOFF FAIL cimbalom_mud (not signed off): 24 passed; failed: ir;
    open: slack, clocks, electrical

The ir check measured 1.79% (11.3 mV) on VDD and 1.64% (10.3 mV) on VSS, both worst at ``u_coef``, and failed only because
its ``route-6`` row in ``signoff/pending`` had nothing left to excuse; the
row is removed. The open items::

    fail hold/func/FF: -0.00358 ns (at least 0), scan_in[2] to
      u_egress/entry_data[204]$_DFFE_PP_/SI; 5 of 41480 endpoints miss
    fail slew/func/TT: 165.74 ps (at most 60),
      u_estimate_writer/estimate_write_data[532]$_DFFE_PP_/CLK; 58 of 19627 pins over
    fail slew/func/SS: 86 pins over; worst u_despreader/_15827_/A1 0.3554 ns (at most 0.32)
    fail slew/func/FF: 146 pins over; worst u_despreader/_15827_/A1 0.3801 ns (at most 0.32)

Setup is met at +4.5 ps, port skew is met, and so are the register
comparison (``rtl``) and the gate-level runs (``gatesim``) of the RTL of
``bc27aae``, which had not been run on it before. Power at full load is
171.3 mW, cells and SRAMs (``route-6``: 179.4 mW).

The slow clock edge at ``estimate_write_data[532]`` comes from the leaf
buffer ``clk_core_u_sequencer_l4_258`` (BUFx12f), whose 25 registers span
54.6 x 81.8 um: the tree groups a leaf's registers by count
(``CLOCK_LEAF_SIZE``) with no bound on its diameter, and the writer's
registers are spread over the banks it serves.
