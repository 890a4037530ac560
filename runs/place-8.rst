place-8 to place-10: units placed along the data flow
=====================================================

In ``route-6`` every root-gated clock domain spanned most of the die, so each
gated subtree grew deep and wide. We measured the domains on the placed
databases with ``flow/report_domains.tcl`` (registers below each root gate,
their bounding box, the 5th to 95th percentile box, the centroid and the
gate's Manhattan distance from it), then placed each unit in a region along
the data flow (``flow/regions.tcl``, specification, Floorplan). All runs are
at eight threads from the frozen outline (318.816 x 265.68 um).

Domains in ``route-6``
----------------------

``3_place.odb`` of ``place-7`` (the placement of ``route-6``). The levels
below each gate come from ``6_final.odb`` of the same build.

.. list-table::
   :header-rows: 1

   * - root gate
     - registers
     - box, 5th to 95th percentile (um)
     - centroid (um)
     - levels below the gate, routed
   * - detector
     - 8,302
     - x 8 to 245, y 108 to 250
     - 120.6, 179.9
     - 7
   * - sequencer (with the writer)
     - 4,704
     - x 36 to 304, y 49 to 247
     - 138.6, 123.0
     - 8
   * - despreader
     - 1,465
     - x 19 to 156, y 97 to 191
     - 63.9, 143.0
     - 5
   * - lane 0
     - 1,161
     - x 125 to 231, y 87 to 140
     - 176.4, 112.7
     - 4
   * - lane 1
     - 1,161
     - x 88 to 211, y 13 to 85
     - 172.9, 46.7
     - 5
   * - egress
     - 1,071
     - x 271 to 311, y 131 to 174
     - 290.4, 152.9
     - 3

Attempts
--------

1. **Fences.** Each unit's cells in a group of an exclusive region. The
   global placer counted every fixed cell of the core (25,769 um^2 of macros
   and taps) against each region, so the regions' utilization came out
   negative (-372% for the detector), it fell back to negative target
   densities and the lane regions' overflow stayed at 1.34 for 1,200
   iterations. The run was stopped after three minutes. Fences would also
   have kept later cells out of the regions (design review, DR-30).
2. **Start positions (``place-8``).** The floorplan puts each unit's cells at
   random points of its region with a fixed seed, and global placement runs
   without its quadratic start (``-skip_initial_place``). The placement
   without pins kept the units in their regions, but the flow's main global
   placement always adds ``-force_center_initial_place``, which moved all
   143,834 cells to the core centre first (``GPL-0051``: core center
   143,834). The domains came out as spread as before, and placed setup met
   (+0.7 ps after repair).
3. **Start kept (``place-9``).** ``flow/global_place_pre.tcl`` wraps the
   placement command to drop that option, so the main placement starts from
   the units' positions (``GPL-0051``: odb location 144,028). This run also
   has the new egress RTL. The domains came out compact, but the delay-spread
   unit, which started anywhere in the detector's region, settled in the
   channel south of P1, away from the detector's slot multiplexers that its
   correlation loop passes through. Placed setup read -250.9 ps before
   repair and -71.7 ps (300 endpoints, -7.4 ns) after, every one in
   ``u_delay_spread``, against the 47 ps allowed before routing.
4. **Delay spread beside the detector (``place-10``).** The delay-spread
   unit starts in a box of its own east of the ingress box, between the
   detector and the despreader. It still settled south of the detector and
   in the channel south of P1, but nearer the detector's slot multiplexers:
   placed setup read -238.3 ps before repair (707 endpoints) and +0.1 ps
   after it, and -0.1 ps (one endpoint) in the stage's own report after the
   last legalization, within the 47 ps allowed before routing.

A trial with a flow-only fanout limit of 32 before placement repair was
stopped in ``place-9``: repair split 1,325 nets into chains of BUFx2
buffers, and a path from ``u_port_detector/processing`` passed eleven of them
to -371 ps.

Domains in ``place-9``
----------------------

``3_3_place_gp.odb`` (global placement, chains stitched):

.. list-table::
   :header-rows: 1

   * - root gate
     - registers
     - box, 5th to 95th percentile (um)
     - centroid (um)
   * - detector
     - 8,302
     - x 7 to 110, y 30 to 226
     - 47.8, 123.9
   * - sequencer (with the writer)
     - 4,704
     - x 119 to 311, y 54 to 246
     - 181.6, 139.4
   * - despreader
     - 1,465
     - x 71 to 150, y 133 to 192
     - 108.1, 160.0
   * - lane 0
     - 1,161
     - x 211 to 299, y 147 to 185
     - 251.4, 160.7
   * - lane 1
     - 1,161
     - x 194 to 241, y 40 to 105
     - 213.7, 80.3
   * - egress
     - 1,074
     - x 218 to 314, y 163 to 215
     - 276.0, 183.0

The detector's box shrank from 237 x 142 um to 103 x 196 um, lane 1's from
123 x 72 um to 47 x 65 um and the despreader's from 137 x 94 um to
79 x 59 um. The sequencer's box still spans the die, because its domain holds
the estimate writer, whose registers sit at the pins of all six estimate
banks.

Domains in ``place-10``
-----------------------

``3_place.odb``, after detailed placement and repair (picture:
runs/placed.png, cells coloured by unit, macros named):

.. list-table::
   :header-rows: 1

   * - root gate
     - registers
     - box, 5th to 95th percentile (um)
     - centroid (um)
     - gate from centroid (um)
   * - detector (with the delay spread)
     - 8,302
     - x 7 to 130, y 35 to 230
     - 52.0, 130.5
     - 50.4
   * - sequencer (with the writer)
     - 4,704
     - x 125 to 311, y 53 to 245
     - 184.2, 143.4
     - 111.1
   * - despreader
     - 1,465
     - x 51 to 122, y 135 to 195
     - 87.5, 165.5
     - 29.0
   * - lane 0
     - 1,161
     - x 208 to 275, y 152 to 204
     - 234.7, 172.0
     - 77.1
   * - lane 1
     - 1,161
     - x 196 to 271, y 44 to 104
     - 221.5, 81.1
     - 119.1
   * - egress
     - 1,074
     - x 263 to 315, y 151 to 206
     - 295.0, 171.9
     - 25.9

The cells take 21,696 um^2 (54% of the core with the macros). The root
gates are not yet at their domains' centroids; the tree stage places them.

Tree and global route on ``place-10``
-------------------------------------

``cts-10`` and ``grt-10`` ran the committed tree stage (``cts-6``'s) on
``place-10`` at eight threads, to measure what the compact domains alone
give. Stage times: floorplan 2.9 min, global placement 18, resize 3.3,
detailed placement and repair 12, tree and repair 18.5, global route and
repair 26.5. The clock figures come from ``flow/report_clocks.tcl`` with
global-route parasitics (``REPORT_ESTIMATE=global_route``), one corner a
session, on each build's ``5_1_grt.odb``.

.. list-table::
   :header-rows: 1

   * - figure after global route
     - ``route-6``
     - ``grt-10``
   * - ``clk_core`` insertion at SS, min, mean, max
     - 473.6, 540.0, 651.7 ps
     - 392.4, 442.5, 499.0 ps (worst at ``u_ingress_fifo/read_binary[0]``)
   * - ``clk_core`` skew at SS, at FF
     - 178.1 ps, 164.3 ps
     - 106.6 ps, 79.6 ps
   * - SRAM clocks ahead of their registers, SS
     - -35.3 to 57.9 ps
     - 16.1 to 54.1 ps (``u_pilot3`` 48.3, ``u_estimate5`` 54.1 over 40)
   * - SRAM clocks ahead of their registers, FF
     - -20.4 to 81.4 ps
     - -1.9 to 47.6 ps
   * - levels below the root gates (lanes, despreader, egress; detector,
       sequencer)
     - 4 to 5, 3; 7, 8
     - 3, 3; 6, 6
   * - hold cells after the tree: SRAM inputs, scan inputs, functional
     - 4,585, 7,575, 2,825 (routed)
     - 3,332, 2,740, 1,389
   * - hold cells after global route (all)
     - 14,985 (routed)
     - 8,056 (595 added by the stage)
   * - setup after the tree's repair, ``func``, placement parasitics
     - -78.1 ps
     - +9.4 ps
   * - setup after global route and repair, flow mode
     - -5.35 ps
     - -14.2 ps (TNS -0.137 ns)
   * - routing overflow
     - none
     - none (M2 37.6%, M3 38.0%, M5 16.2%, M6 12.2%)

The compact domains take about 150 ps off the worst register and 100 ps off
the mean, 70 ps off the skew at SS, and halve the hold cells, most of all on
scan inputs. Insertion is
still 150 ps over its budget. The stretch from the south-edge pin to the
roots and the six levels below the detector's and the sequencer's gates set
it, and ``clk_fft`` reads 251.3 ps. Skew at SS misses by 27 ps, and two SRAM
clocks lead by more than 40 ps because the tree stage set them with
placement parasitics (design review, DR-29). Setup after global route is
-14.2 ps, more than the few ps a detailed route should start from. The
trunk reads 99.24% on the guides, which does not count pin access (DR-31).
No detailed route was started.

Scan chains
-----------

The chains are now cut gated domain by gated domain (specification, Test).
In ``place-10`` the 14 ``clk_core`` chains change gated domain two to four
times each, and the two ``clk_fft`` chains never. Every ``clk_core`` chain
begins and ends on an egress flop, so that the chain ends sit with the
egress output registers on which the port registers' mean arrival rests.

Thread count
------------

The placement without pins of ``place-8`` gave the same database (sha1
``7d54ff1f``) at four and eight threads, and the detailed placement with
its setup repair gave the same database (``d356ab21``) at four and eight
threads from the same resized database. Repair repeats from the same input,
so the spread that ``cts-6`` noted lay between runs that did not start from
the same database and scripts; the thread count was not shown to matter.
The Makefile still fixes every stage at eight threads.
