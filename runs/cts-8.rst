cts-8: a core clock tree built to the budget, judged after global route
=======================================================================

The tree stage of ``cts-6`` leaves the core clock to the tree builder, which
gave seven and eight buffer levels below the detector's and the sequencer's
gates, about 110 ps from the pin to the roots, and SRAM clocks that the
tree stage set with placement parasitics. Trials A to C ran on ``place-8``
(domains still spread over the die), D on ``place-10`` (units in regions),
each at four threads. The figures come from a measurement script with
global-route parasitics at SS unless noted, one corner a session.

Measurement
-----------

The project's clock report extracted the routed database in its session but
never read the result back, so the figures it recorded for ``route-6``
(432.7 ps of insertion, 128.3 ps of skew) had no wires in them. With the
SPEF read back, ``route-6`` reads 439.5, 505.6 and 643.1 ps (min, mean,
max) and 203.7 ps of skew at SS. The report now reads the SPEF back
(``5152d46``). Global route reads about 35 ps above the routed SPEF, and
sign-off's mean register arrival (471.7 ps) about 35 ps below it. So the
tree stage was not 170 to 216 ps pessimistic, as the plan assumed; the
routed figure was too low.

Port registers
--------------

Sign-off's 1,060 port registers of ``clk_core`` in ``func`` are the 1,032
registers in the fanout of ``m_axis_tready`` and the 14 heads and 14 tails
of the ``clk_core`` scan chains (``scan_out`` has an output delay in every
mode). The five over 47.05 ps in ``route-6`` drive ``scan_out[1]`` to
``[5]``: three in the sequencer and two in lane 1, 57 to 85 ps late with
the SPEF, because their leaves were late.

The tree
--------

* The tree builder builds only ``clk_fft``.
* ``core_clk`` gets a BUFx16f at the pin, a repeated feed to a hub (last
  cell BUFx24) and one line from the hub to each root gate. Each gate is
  moved to its registers' centroid and upsized to an SLVT ICGx5.
* Below each gate, four buffer levels split top-down, with leaves of at most
  32 registers.
* Each SRAM hangs on the line of the unit that drives most of its inputs.
* Delay cells (SLVT BUFx2) in front of each branch bring it to its latest
  sibling, at the tree stage with placement parasitics and again after a
  global route of the tree (``flow/clock_balance.tcl``), each round routed
  incrementally; the same rounds set each SRAM clock 20 ps ahead of its
  registers.
* Up to three hold cells in front of each SRAM input whose FF hold slack
  needs them (design review, DR-28).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - A, committed tree, ``place-8``
     - B, new tree
     - C, B with converging balance
     - D, C on ``place-10``
   * - insertion min, mean, max
     - 405.2, 470.2, 652.6 ps
     - 438.0, 469.7, 607.3 ps
     - 439.3, 477.6, 586.3 ps
     - 443.6, 470.8, 504.2 ps (a)
   * - skew at SS, FF
     - 247.4, 236.1 ps
     - 169.3, 164.4 ps
     - 147.0 ps, FF not measured
     - 60.6, 72.5 ps (a)
   * - SRAM clocks ahead, SS
     - +26.7 to +58.1 ps, four over 40
     - +13.1 to +28.0 ps
     - +18.9 to +38.4 ps
     - +13.0 to +29.9 ps (a)
   * - SRAM clocks ahead, FF
     - +6.3 to +43.3 ps
     - +5.5 to +19.7 ps
     - +2.4 to +24.2 ps (a)
     - +5.1 to +21.1 ps (a)
   * - levels below the gates
     - 3 to 7
     - 4, and 0 to 4 delay cells
     - 4, and 0 to 5
     - 4, and 0 to 6 (sequencer)
   * - worst port register from the mean
     - -22.8 ps
     - +13.2 ps
     - +19.2 ps
     - +9.8 ps (a)
   * - hold buffers, tree and global route
     - 6,682 and 66
     - 3,030 and 1,507
     - 3,252 and 771
     - 2,553 and not run
   * - SRAM input hold cells
     - 1,751
     - 3,732 on 1,694 inputs
     - 4,211 on 1,615 inputs
     - 4,798 on 1,733 inputs
   * - setup after global route, WNS and TNS
     - -39.3 ps, -1.22 ns
     - -84.3 ps, -1.23 ns
     - -74.5 ps, -2.43 ns
     - not run
   * - hold after global route
     - -49.7 ps
     - +4.2 ps
     - -9.3 ps
     - not run

(a) On the balance step's database, before the global route stage.

The global route stage of D then ran as ``grt-10n`` at eight threads (22.9
minutes), and the project's clock report with global-route parasitics
compares it with the committed tree on the same placement (``grt-10``):

.. list-table::
   :header-rows: 1

   * - after global route
     - ``grt-10``, committed tree
     - ``grt-10n``, new tree
   * - insertion at SS, min, mean, max
     - 392.4, 442.5, 499.0 ps
     - 436.9, 468.4, 517.5 ps
   * - insertion at FF, min, mean, max
     - 277.7, 302.4, 357.3 ps
     - 281.2, 300.9, 345.4 ps
   * - skew at SS, FF
     - 106.6, 79.6 ps
     - 80.5, 64.2 ps
   * - SRAM clocks ahead at SS, FF
     - 16.1 to 54.1 ps, -1.9 to 47.6 ps
     - 11.9 to 27.1 ps, 3.5 to 14.5 ps
   * - root gates from their registers' centroid
     - 2.8 to 38.4 um
     - 0.4 to 1.7 um
   * - levels below the gates, delay cells included
     - 3 to 6
     - 4 to 5, the sequencer 4 to 10
   * - hold cells: SRAM inputs, scan inputs, functional
     - 3,332, 3,075, 1,649 (8,056)
     - 4,800, 2,225, 682 (7,707)
   * - setup after repair, flow mode
     - -14.2 ps, -0.137 ns
     - -30.0 ps, -0.504 ns (63 endpoints, ``u_port_detector/energy``)
   * - trunk on M5 to M7, guides
     - 99.24%
     - 99.30%

The flow now carries the new tree: it meets the SRAM window at both corners
and the skew budget at FF, misses it at SS by 0.5 ps, and misses insertion
by 167 ps.

C's global route stage first stopped in legalization after repair
(DPL-0036 on a repair buffer where lane 0's SRAM hold cells crowd the
north SRAM columns); it passed with ``SLEW_MARGIN`` at 19.

What it shows
-------------

On the compact units of ``place-10`` the new tree meets the skew budget at
both corners, the SRAM window at SS, the port window and the four levels
below each gate, at global route. Insertion does not fall: the worst
register still sits 500 ps from the pin, because the south-edge pin feeds a
hub, a line to each gate and four levels over domains of up to 186 x 192 um
(the sequencer with the writer, whose registers sit at all six estimate
banks). At about 0.45 ps a micron with repeaters, those distances alone
cost 450 to 500 ps. Setup after global route was worse than with the
builder's tree in B and C, on detector paths, and is not understood. The
SRAM hold chains, 2.2 to 2.8 cells an input, crowd the SRAM pin edges.
