route-16: the M4 pins drawn to M4.W.3, and the full-die metal check
===================================================================

``route-16`` is the layout of the head's flow on the RTL of ``4ad31bd``
(release 1.0.1's RTL), built by ``make finish`` from an empty ``build/``
folder at eight threads (``NUM_CORES=8``), started on ``e998183``. Its only
change from ``route-15``'s flow is ``flow/pins.tcl``: the 36 north and south
M4 pins are drawn 0.048 x 0.264 um (north) and 0.048 x 0.216 um (south)
in place of 0.048 x 0.288 um.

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

Not run
-------

``make finish`` went on into the first swap ECO when this record was
written. The ECOs, the last routed ECO, the final stage and GDS, the whole
``signoff`` run, the project's own checks on the final layout (the metal
check among them) and the hand-off views have not run on ``route-16``, so
its timing, clocks, power and views are not known and it is not a release.
