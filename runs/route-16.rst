route-16: the M4 pins drawn to M4.W.3, and the full-die metal check
===================================================================

``route-16`` is the layout of the head's flow on the RTL of ``4ad31bd``
(release 1.0.1's RTL), built by ``make finish`` from an empty ``build/``
folder at eight threads (``NUM_CORES=8``), started on ``e998183``. Its only
change from ``route-15``'s flow is ``flow/pins.tcl``: the 36 north and south
M4 pins are drawn 0.048 x 0.264 um (north) and 0.048 x 0.216 um (south)
in place of 0.048 x 0.288 um.

The first session ended in the routed ECO's route. The next one went on
from the saved ``build/`` folder: the checkout's files were dated back to
before the run, since no file that a stage reads had changed in content
(``git diff e998183`` touches documents, the metal check and its tests),
and the routed ECO's route ran again from its last try. The last routed
ECO ran with the flow of ``42ffef4`` and the closing swap ECO (``make
eco-close``) with that of ``ad44bb9``.

Why a new run
-------------

Release 1.0.1's GDS breaks the kit's rule M4.W.3, "M4 vertical width may
not be an even integer multiple of its minimum width" (ASAP7 PDK Design
Rule Manual, M4-M5 design rules), at every north and south pin: 288 nm is
twelve times M4's 24 nm. The whole sign-off run of ``route-15`` passed drc
on 173 of the die's 864 windows of 10 um, none at those pins. M4 tracks are
24 nm wide at a 48 nm pitch from 0.012 um, so each track edge lies on the
24 nm grid. The south edge is a track's lower edge, so 0.216 um (9 x 24 nm)
covers five whole tracks. The north edge, 265.68 um, is also a track's
lower edge, so 0.264 um (11 x 24 nm) starts on a track's upper edge and
spans five tracks. Any M4 wire that joins a north pin on a track then
leaves odd multiples above and below it. At a south pin it would leave an
even part below it, which the metal check reads on the routed layout.

Pins in the placed database (``3_2_place_iop.odb``, read by an OpenROAD
session)::

    M4 48x264 : 34   (scan_in, scan_out, scan_en, test_mode; north)
    M4 48x216 : 2    (core_clk, core_rst_n; south)
    M4 84x24  : 392  (west and east, by place_pins)
    M7 32x261360 : 789 (VDD and VSS)

The metal check
---------------

``make metal-rules`` (``flow/metal_rules.py``) measures over the whole die:
the cross width of M4 to M7 (M4.W.3 to M7.W.3), and the M2 and M3 spacing
by the lengths of both facing edges (M2.S.1 to M2.S.5, M3.S.1 to M3.S.5),
whose gaps between an edge of up to 36 nm and a longer one the sign-off
deck, as coded, judges under none of its rules. It reads pin shapes
(datatype 251) as metal. It counts apart and does not judge the grid's
M4 via pads on the SRAMs' M4 supply pins (96 nm tall, as the pins in the
SRAMs' abstracts are; the SRAMs' GDS is empty) and gaps between two edges
of the kit's cells' own metal. ``make metal-rules-selftest`` draws 18
cases, each of which must pass or fail as planted: 18 of 18.

Bad input on the real design: a copy of the placed database with the 36
pins drawn 0.288 um deep again (``tests/physical/redraw_old_pins.tcl``,
streamed by ``make stage-gds``)::

    FAIL M4.W.3: 72 vertical edges and 36 sections of M4 are even multiples of 24 nm;
      10680 polygons inside SRAM outlines not judged (32040 even widths there)
        M4.W.3 edge 288 nm at (230.724, 265.536)

The placed database as built (``make stage-gds GDS_STAGE=3_place``)::

    PASS M2.S: every measured gap meets its edge-length spacing
    PASS M3.S: every measured gap meets its edge-length spacing
    PASS M4.W.3: no vertical width of M4 up to 480 nm is an even multiple of 24 nm (38994 polygons);
      10680 polygons inside SRAM outlines not judged (32040 even widths there)
    PASS M5.W.3 (116 polygons), M6.W.3 (184111), M7.W.3 (130974)

Sign-off drc with the windows of seed 13
----------------------------------------

A copy of the sign-off configuration with ``files.odb`` and ``files.gds``
pointed at ``make stage-gds``'s results ran ``signoff run ... --only drc
--seed 13 -j 4`` (about 14 min each). On the copy with the old pins::

    FAIL  drc          3 of 4 items passed, 842 s
          fail rule/M4.W.3: 32 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' at (166.21, 265.54) in cimbalom_mud, (166.26, 265.54) in cimbalom_mud,
            (168.37, 265.54) in cimbalom_mud and 29 more; stock blocks have none
          note: the deck ran on 173 of the die's 864 windows; --seed draws others

On the placed database as built::

    PASS  drc          3 of 3 items passed, 866 s
          note: the deck ran on 173 of the die's 864 windows; --seed draws others
          note: nothing fails under the pending row cimbalom_mud:drc:deck in signoff 1.6d: remove
            the row if its fault is mended

Stages
------

From the flow's logs (wall clock, eight threads)::

    synthesis 5.0 min (159,476 cells, as route-15), floorplan 3.0 min
    placement 55 min with repair (global 18.6 min, detailed placement with repair 31.5 min), place checks 5 min
    clock tree 22.0 min and its balance

Placement ends at -32.7 ps of setup with placement parasitics (``route-15``:
+0.3 ps), and the tree stage at -29.6 ps (``route-15``: -48.7 ps); the
place checks pass (11 of 11, 19,615 scan flops in 16 chains).

Global route (37.7 min, peak 5.9 GB): no overflow (24.47% of the routing
resources used), 1,600,239 um of global wire, setup -34.8 ps (TNS
-0.45 ns) after repair with the global-route estimate (``route-15``:
-21.6 ps), and 595 hold buffers.

Detailed route
--------------

Eight threads, with ``jemalloc``; 1 h 46 min, peak 45.4 GiB resident (the
log's 47,620,296 KB)::

    iteration 0: 57,762 violations
    iteration 1: 10,069
    iteration 2:  7,788
    iteration 3:    423
    iteration 4:      6
    iteration 5:      0

1,317,068 um of wire and 1,799,327 vias. The fill stage followed
(``5_3_fillcell.odb``, SHA-1 ``0b9cdcd9b71a``).

Metal check on the routed layout
--------------------------------

``make stage-gds GDS_STAGE=5_3_fillcell`` streamed the routed and filled
database (GDS SHA-1 ``4368eec684a7``), and ``make metal-rules
METAL_GDS=build/flow/results/asap7/cimbalom_mud/stage-gds/6_final.gds``
read the whole die in 91 s::

    PASS M2.S: every measured gap meets its edge-length spacing
      (676,419 facing gaps under 31 nm, none with an edge of 36 nm or less)
    PASS M3.S: every measured gap meets its edge-length spacing
      M3.S.2 long-short: 13847 gaps measured, smallest 25.0 nm, 0 under 25 nm
    PASS M4.W.3: no vertical width of M4 up to 480 nm is an even multiple of 24 nm (139626 polygons);
      10680 polygons inside SRAM outlines not judged (32040 even widths there)
    PASS M5.W.3 (19510 polygons), M6.W.3 (7160), M7.W.3 (2140)
    metal_rules: PASS, 0 rules failed

The count of M2 gaps under 31 nm comes from a KLayout session on the same
GDS (``Region.space_check`` at 31 nm, projection, whole edges), since the
check prints only the gaps that a rule could break. Every short-edge gap
on M3 is an end of line facing a longer edge at 25 nm or more, the
router's end-of-line spacing in the technology LEF.

Sign-off drc on the routed layout
---------------------------------

The same copy of the configuration, on the routed and filled GDS, with the
windows of seed 13 (``--only drc --seed 13 -j 4``, 37.5 min)::

    PASS  drc          3 of 3 items passed, 2249 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x256, fakeram_256x128
          note: the deck ran on 173 of the die's 864 windows; --seed draws others
          note: 78642 markers lie in 14 rules that stock blocks break too, and are not judged
          note: nothing fails under the pending row cimbalom_mud:drc:deck in signoff 1.6d: remove
            the row if its fault is mended

First swap ECO
--------------

``make finish`` went on into the ECOs (flow of ``e998183``)::

    [INFO FLW-0960] Before the ECO: setup -58.3 ps, hold -10.9 ps.
    [INFO FLW-0963] Setup round 1: 136 cells to SLVT, worst setup -9.5 ps.
    [INFO FLW-0965] After the ECO: setup -9.5 ps, hold -1.1 ps, 0 pins over their slew limit; 136 setup, 0 slew and 48 hold swaps.

``route-15`` read -12.1 ps before this ECO and -3.4 ps after it.

Routed ECO
----------

Repair (``flow/eco_route.tcl``)::

    [INFO FLW-1000] Before the routed ECO: setup -9.5 ps, hold -1.1 ps, 0 pins over their slew limit.
    [INFO FLW-1011] 8 clock leaves split with 34 copies of their buffers.
    [INFO FLW-1017] 14 output ports buffered.
    [INFO FLW-1000] After setup repair: setup -9.5 ps, hold -36.7 ps, 0 pins over their slew limit.
    [INFO RSZ-0032] Inserted 270 hold buffers.
    [INFO FLW-1000] After hold repair: setup -9.5 ps, hold 10.0 ps, 0 pins over their slew limit.
    [INFO FLW-1004] 694 cells added, 1 resized and 0 moved; 164085 cells locked.
    [INFO FLW-1005] 5337 nets changed, 4643 wires removed.

Its detailed route (six threads) stopped twice on a pin without access
(DRT-1231): 15 min into the first try (one pin, 5 nets released) and in
the third iteration of the second, 70 min in (two pins, 9 nets
released). The session ended during the second try; the next session
ran it again from that try's released database. The third try routed
clean::

    iterations: 17,636, 1,439, 739, 46, 4, 4, then 0 violations
    detailed route 1 h 10 min, peak 45.6 GB
    Total wire length = 1316256 um.

Second swap ECO
---------------

::

    [INFO FLW-0960] Before the ECO: setup -25.0 ps, hold -14.2 ps.
    [INFO FLW-0963] Setup round 1: 8 cells to SLVT, worst setup -25.0 ps.
    [INFO FLW-0965] After the ECO: setup -25.0 ps, hold -4.6 ps, 0 pins over their slew limit; 8 setup, 69 hold swaps.

The routed wires cost 15.5 ps against the repair's estimate. The worst
path runs from ``m_axis_tready`` (input delay 425 ps) into the egress
output registers: ``u_egress/_08776_``, an OA211x2, drove 33.1 fF over
86 um to the next cell (153 ps of slew, 72 ps in the wire), and the
other failing endpoints (66 in all) hang on the 48- and 69-load nets of
the same fan-out. The registers' clocks lie 9 to 56 ps after the mean
arrival of ``clk_core``'s registers at SS (445.8 ps), so the tree does
not take time from these paths.

Last routed ECO
---------------

Its first repair stopped in ``repair_timing``::

    [INFO FLW-1020] 12 clock leaves moved to a nearer driver, 4 onto their registers.
    [INFO FLW-1000] After the leaf moves: setup -25.0 ps, hold -20.6 ps, 0 pins over their slew limit.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_port_detector/_50686_/Y' and net 'u_port_detector/_23769_' at grid (60705, 89205): found route to 1 pins, expected 2

``42ffef4`` gives the long wires of failing paths a repeater at their
logic driver (more than 30 um between the cells' origins, one a net, up to
three rounds) and lets ``repair_timing`` size without buffering. A probe
of the same repair with buffering allowed after the sizing (parasitics
from placement) ended at the same -9.7 ps, without the stop. The repair::

    [INFO FLW-1021] Repeater eco_repeat_1_0 at u_egress/_08776_ for a wire of 85.9 um to u_egress/_08777_/B (slack -25.0 ps).
    [INFO FLW-1021] Repeater eco_repeat_1_1 at u_egress/_08708_ for a wire of 38.9 um to u_egress/_08709_/B (slack -21.0 ps).
    [INFO FLW-1021] Repeater eco_repeat_1_2 at u_egress/_08721_ for a wire of 40.1 um to u_egress/_08722_/B (slack -12.0 ps).
    [INFO FLW-1021] Repeater eco_repeat_1_3 at u_egress/_07176_ for a wire of 54.1 um to u_egress/place26201/A (slack -11.4 ps).
    [INFO FLW-1000] After repeater round 1: setup -22.1 ps, hold -20.6 ps, 0 pins over their slew limit.
    [INFO RSZ-0051] Resized 9 instances: 9 up, 0 up match, 0 down, 0 VT
    [INFO FLW-1000] After setup repair: setup -9.7 ps, hold -20.6 ps, 0 pins over their slew limit.
    [INFO RSZ-0032] Inserted 41 hold buffers.
    [INFO FLW-1000] After hold repair: setup -9.7 ps, hold 5.0 ps, 0 pins over their slew limit.
    [INFO FLW-1004] 45 cells added, 6 resized and 4 moved; 164770 cells locked.
    [INFO FLW-1005] 470 nets changed, 423 wires removed.

After the repeaters the worst path by the repair's estimate was
``m_axis_tready`` to ``m_axis_tdata[154]``'s register, on which
``clone38074``'s output came 93.8 ps after that of ``u_egress/place26184``,
whose net has 48 loads.

Its detailed route (six threads) ran in one try::

    iterations: 1,865, 172, 116, 1, 1, then 0 violations
    detailed route 52.7 min, peak 45.6 GB
    Total wire length = 1316023 um.

Fill, the final report and the GDS followed (GDS SHA-1 ``51c5817b86a3``).
The flow's final report read -24.23 ps of setup, where the sign-off
command reads -9.7 ps (below). The flow times its own mode, with
``scan_en`` and ``test_mode`` free, so it also reads paths that neither
sign-off mode has; which path gives its figure was not read.

``make metal-rules`` on that GDS (whole die)::

    PASS M2.S: every measured gap meets its edge-length spacing
    PASS M3.S: every measured gap meets its edge-length spacing
      M3.S.2 long-short: 13924 gaps measured, smallest 25.0 nm, 0 under 25 nm
    PASS M4.W.3: no vertical width of M4 up to 480 nm is an even multiple of 24 nm (140702 polygons);
      10680 polygons inside SRAM outlines not judged (32040 even widths there)
    PASS M5.W.3 (19833 polygons), M6.W.3 (7194), M7.W.3 (2148)
    metal_rules: PASS, 0 rules failed

``signoff run signoff/cimbalom_mud.toml --only slack,electrical,clocks -j 8``
on it (``--out build/signoff-quick``) finished electrical and slack before
it was stopped; clocks had not finished::

    PASS  electrical   13 of 13 items passed, 903 s
    FAIL  slack        39 of 42 items passed, 904 s
          fail setup/func/SS: -0.009711 ns (at least 0), u_port_detector/energy_total[41]$_DFFE_PP_/QN to u_port_detector/pending[55]$_DFFE_PP_/D; 7 of 41477 endpoints miss, by 0.02781 ns in all
          fail hold/func/FF: -0.000479 ns (at least 0), u_estimate_writer/estimate_write_data[1137]$_DFFE_PP_/QN to u_estimate_writer/estimate_write_data[1121]$_DFFE_PP_/SI; 1 of 41466 endpoints miss, by 0.000479 ns in all
          fail hold/shift/FF: the same path, -0.000479 ns

No ``m_axis_tready`` path is among the sign-off misses. The worst setup
path starts at the port detector's ``energy_total[41]`` register, one of
the drivers on which the first repair's rebuffering had failed (RSZ-0075)
before it stopped.

Closing swap ECO
----------------

``make eco-close`` (``ad44bb9``; ``flow/eco.tcl`` and ``flow/eco_apply.tcl``
on the last routed ECO's result, hold margin 10 ps)::

    [INFO FLW-0960] Before the ECO: setup -25.8 ps, hold -0.5 ps.
    [INFO FLW-0963] Setup round 1: 2 cells to SLVT, worst setup -25.8 ps.
    [INFO FLW-0964] Hold round 1: 40 cells one flavour slower, worst hold -0.6 ps.
    [INFO FLW-0965] After the ECO: setup -25.8 ps, hold -0.6 ps, 0 pins over their slew limit; 2 setup, 0 slew and 41 hold swaps.
    [INFO FLW-0972] 43 swaps applied to the routed database.

Fill, the final report and the GDS followed (``6_final.gds`` SHA-1
``478173aca3fd``). ``make metal-rules`` on it passes every rule with the
same counts as above (M3.S.2: 13,924 gaps, smallest 25.0 nm; M4.W.3:
140,702 polygons). ``signoff run signoff/cimbalom_mud.toml --only
slack,electrical,clocks -j 12 --out build/signoff-quick2``::

    PASS  electrical   13 of 13 items passed, 848 s
    FAIL  slack        39 of 42 items passed, 850 s
          fail setup/func/SS: -0.009711 ns (at least 0), u_port_detector/energy_total[41]$_DFFE_PP_/QN to u_port_detector/pending[55]$_DFFE_PP_/D; 7 of 41477 endpoints miss, by 0.02781 ns in all
          fail hold/func/FF: -0.000626 ns (at least 0), u_estimate_writer/estimate_write_data[1137]$_DFFE_PP_/QN to u_estimate_writer/estimate_write_data[1121]$_DFFE_PP_/SI; 1 of 41466 endpoints miss, by 0.000626 ns in all
          fail hold/shift/FF: the same path, -0.000626 ns

The same run's clocks check (1398 s)::

    FAIL  clocks       14 of 16 items passed, 1398 s
          fail port_skew/func/SS/clk_core: 0.056882 ns (at most 0.04705), u_egress/m_axis_tdata[144]$_DFFE_PP_/CLK at 0.5026, mean 0.4457; 13 of 277 port registers over
          fail port_skew/func/TT/clk_core: 0.047564 ns (at most 0.04705), u_egress/m_axis_tdata[144]$_DFFE_PP_/CLK at 0.3889, mean 0.3413; 1 of 277 port registers over

The egress output registers already read 8.8 to 55.6 ps after the mean
arrival at SS by the flow's extraction of the second swap ECO's result,
before the last routed ECO (``route-15``: 25.3 ps at most).

So three sign-off items fail on the final layout: setup at SS, hold at
FF and the port registers' clock at SS and TT. The swaps did not move the setup miss and left the hold miss 0.15 ps
worse. The worst setup path is logic depth: from
``energy_total[41]`` through 25 cells of the detector's comparison, every
one SLVT already, on short wires (no net over 4.5 fF), so no flavour swap
or repeater shortens it. The hold miss is a scan path from one register
of the estimate writer to the next one's SI, which the hold swaps did
not mend.

Not run
-------

The whole ``signoff`` run, the project's own checks on the final layout
(``tests/run_signoff.sh``), the sign-off drc on the final GDS, the hand-off
views and the layout picture have not run on ``route-16``. With the two
slack misses it is not a release; release 1.0.1 (``route-15``) stays the
hand-off. The next steps are a setup repair of the detector's comparison
paths (a later clock at their capturing registers, or a shorter
comparison), a hold buffer on the one scan path, and an earlier clock at
the 13 late egress port registers, by a routed ECO.
