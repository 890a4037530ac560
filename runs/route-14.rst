route-14: the core clock distribution after release 1.0
========================================================

``route-14`` is the first layout with the core clock distribution of the
plan's section on core clock distribution after release 1.0: one SLVT
BUFx24 at the ``core_clk`` pin, an unrepeated feed, a binary distribution of
four levels to 16 unbuffered taps, a copy of each root gate at every tap
that holds enough of its registers, and two buffer levels below each copy
(specification, Clocks). No RTL changed. Synthesis, floorplan and placement
are those of the release flow, rebuilt on this machine from the committed
files; the tree stage and everything after it are the flow of this commit.

Trials at the tree stage
------------------------

The tree was judged on the balance step's database after a global route
of the tree (``make report-clocks REPORT_STAGE=4_cts
REPORT_ESTIMATE=global_route``), before the global route stage. Figures at
SS with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - insertion max
     - skew SS / FF
     - latest path
   * - ``cts-14a``
     - the structure, delay cells of 15 ps assumed, pads to the mean of the
       latest sibling
     - 409.3 ps
     - 63.6 / not read
     - two pads on it; pads toggled between rounds (29 inputs in each of the
       last three)
   * - ``cts-14b``
     - pads measured, added at half a pad behind and removed at a whole pad
       ahead; first-level BUFx24
     - 438.2 ps
     - 80.7 / not read
     - four pads (123 ps): padding to subtree means cascades up the levels
   * - ``cts-14c``
     - pads to the latest register of the latest sibling, rounded
     - 418.1 ps
     - 64.3 / 43.2
     - three pads (85 ps) from rounding up
   * - ``cts-14d``
     - the same, in whole pads that never pass the target
     - 397.6 ps
     - 56.8 / 48.9
     - no pad; a parser leaf gate (ICGx5) with nine leaves, 63.4 ps
   * - ``cts-15``
     - wide leaf gates cloned, one ICGx8DC for every four leaves; leaf
       buffers BUFx16f
     - 399.3 ps
     - 60.3 / 53.8
     - no pad; a writer register whose first-level buffer drives seven
       leaves spread along the estimate banks (41 fF, 52.1 ps)
   * - ``cts-16``
     - one branch buffer for each leg, 30 in all
     - 391.3 ps (mean 357.9 ps)
     - 64.5 / 55.6
     - one pad (38.2 ps) in front of the egress root gate: a child gained a
       pad on the guessed 30 ps and lost it on the measured 38 ps, three
       inputs toggling in each of the last rounds
   * - ``cts-16b``
     - ``cts-16`` balanced again with each child's last measured pad delay
       kept (the head's flow; its tree stage has not been run from the
       start)
     - 391.6 ps (mean 358.0 ps)
     - 64.8 / 60.2
     - no pad; a writer register: its copy drives four first-level buffers
       whose leaves spread along the estimate banks (copy 54.7 ps, two
       levels 90.6 ps)

Each figure in the path column is read from the latest register's clock
path (``report_checks -format full_clock_expanded``). A driver's delay there
includes the wire before it, so the root buffer's 66 ps in ``cts-16`` is
about 24 ps of the unrepeated feed and 42 ps of the cell. The global
route's estimate takes each wire at its layer's minimum-width resistance and
does not see the double-width rule of the feed and the branches.

A delay cell (SLVT BUFx2) takes 21 to 25 ps at SS in front of a BUFx24 and
36 to 41 ps in front of an ICGx8DC, whose clock pin is 6.3 fF, against the
15 ps that the balance had assumed. That is what made the pads toggle, and
padding a subtree to the mean of its latest sibling put pads on the latest
path at every level. The balance now pads each child towards the latest
register of its latest sibling, both taken without their own pads, in whole
pads that never pass it, so the latest path of every net is free of pads
(``flow/clock_tree.tcl``).

``grt-14``
----------

``cts-14d`` through the global route stage. Repair after global route left
setup at -23.9 ps (TNS -0.33 ns), against -37.1 ps with the tree of
``cts-14a`` on the same placement.
The clock report at SS and FF with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - insertion min, mean, max
     - 342.6, 373.4, 405.7 ps
     - 230.4, 247.1, 272.4 ps
   * - skew over every sink, SRAMs included
     - 63.1 ps
     - 42.0 ps
   * - SRAM clocks ahead of their registers
     - up to 41.4 ps (``u_estimate5``, over 40)
     - not judged
   * - ``clk_fft`` insertion and skew
     - 260.2 ps, 19.8 ps
     - 151.8 ps, 11.7 ps

Segments of ``clk_core`` (project clock report), the budget against the
latest register's path and the largest part over all registers:

.. list-table::
   :header-rows: 1

   * - segment
     - budget
     - SS latest
     - SS largest
     - FF latest
   * - pin: port driver, pin buffer, feed to the root
     - 70 ps
     - 98.1 ps
     - 98.1 ps
     - 60.3 ps
   * - distribution: root to the tap
     - 150 ps
     - 155.9 ps
     - 203.1 ps
     - 110.6 ps
   * - gate copy
     - 45 ps
     - 32.7 ps
     - 49.0 ps
     - 39.5 ps
   * - two levels
     - 65 ps
     - 119.1 ps
     - 119.1 ps
     - 61.9 ps
   * - margin
     - 20 ps
     -
     -
     -

The latest register is a parser register below a leaf gate that drives
nine leaves (``cts-14d``). The port's driving cell (BUFx2 into the 8 fF
port load and the pin buffer) takes 40.8 ps of the pin segment, the pin
buffer 37.9 ps into the 32.5 fF feed, and the feed's wire about 20 ps on the
global route's layer estimate, which does not see the double-width rule. The
root buffer drives two 102 um legs (41 fF) in 65.7 ps. The largest
distribution part includes delay cells in front of early branches and
copies, which are not on the latest path.

The tree has 15 branch buffers, 40 copies (the six root gates, 32 clones
and two ungated buffers), 98 first-level buffers, 696 leaves, 24
pads and 11 SRAM pairs with 11 delay cells; 4,210 hold cells lie in front
of SRAM inputs. The trunk of ``clk_core`` has 208 nets and 1,121 pins
(``route-13``: 2,115 trunk pins for both clocks; here 1,303 with the 182 of
``clk_fft``).

.. image:: grt-14.png
   :width: 400px
   :alt: Placement by unit with the clock trunk's global-route guides and the core clock's feed and branches

The picture is ``grt-14`` by unit, with the trunk's global-route guides in
red (M5 to M7) and black (M2 to M4) and the feed and branch nets in blue.
No branch point or tap lies on a macro.

Where the insertion stands
--------------------------

After global route of the tree, ``cts-16b`` reads 391.6 ps at SS against
350 ps, down from 517.5 ps for the tree of release 1.0 at the same step
(``grt-10n``; 501.5 ps routed on ``route-13``). The latest paths now run
through the units whose registers spread furthest, the writer with the
sequencer along all six estimate banks and the parser's wide banks, where a
copy's first-level nets and the leaves below them are long. The next step
is to bound the span of a first-level group and of a copy's group, as the
leaves are bounded, rather than only their count. The feed and the root's
legs are about 40 ps of wire on the global route's minimum-width estimate;
their double-width rule shows only once routed.

Detailed route
--------------

``route-14`` is the detailed route of ``grt-14`` at eight threads, with the
trunk's guides moved out of the M6 supply groups first. Two tree stages
ran beside its first two iterations at four threads each, which slowed it:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
     - peak memory
   * - 0
     - 59,151
     - 42.4 min
     - 41.3 GB
   * - 1
     - 10,872
     - 45.3 min
     - 44.6 GB
   * - 2
     - 9,365 at half of it
     - not finished
     - under 10 GB

The session's work had to land while iteration 2 ran, so ``route-14`` did
not finish. Its trunk share, its routed clock figures, the flow's timing
report on the routed database with extracted parasitics and the drop at the
tap cells were not measured, and the layout was lost with the stop.

Router memory
-------------

Detailed routing peaked at 44 to 46.6 GB on every full route and every
routed-ECO route since ``route-4``, at six to ten threads, which leaves
little of the machine's 47 GB. Short probes of the first iteration on the
global route of ``cts-14a``
(``detailed_route -droute_end_iter 1``, sampled every 15 s) show why:

.. list-table::
   :header-rows: 1

   * - probe
     - setting
     - memory in the first batch
   * - A
     - as the flow, eight threads
     - rises about 5.5 GB a minute to 33.1 GB, falls to 5.4 GB when the
       batch ends, rises to 35.8 GB in the next large batch (stopped there)
   * - B
     - jemalloc with ``dirty_decay_ms:0,muzzy_decay_ms:0``
     - 19,966 MB at 10% of the workers, against 19,988 MB for A
   * - C
     - the router's gcell grid halved to 0.285 um before the route (workers
       of 2 um), four threads
     - 26.3 GB at the end of the first batch
   * - D
     - the gcell grid doubled to 1.14 um (workers of 8 um), four threads
     - 16.8 GB after 15.5 minutes, still in its first batch; 10% of the
       workers took 7:45 against 2:46 for A at eight threads

The router cuts the die into workers of seven gcells (the global route's
0.57 um gcells give 80 x 67 workers), runs them in checkerboard batches of
at most 1,024, and keeps every finished worker until its batch ends. The
memory is therefore live data of one batch, about 32 MB a worker, and
neither the thread count nor the allocator's return of freed pages changes
the peak (B). Smaller workers keep about 25 MB each (C), so the cost is
mostly per worker, not per area. Larger workers give fewer workers a batch
and a lower peak (D), but each worker takes longer and the first iteration
would take about 1.7 times as long. No setting of the flow lowers the peak
without that cost, so the routes still need the swap file. Probe D's
routing result was not read, and a full route with a coarser grid has not
been run.
