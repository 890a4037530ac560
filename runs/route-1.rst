Routing runs route-1 to route-3
===============================

Both placements routed globally without overflow. None of these detailed
routes finished (the machine has 47 GB of memory), so none left a routed
database. route-4 (runs/route-4.rst) is the first that did.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - overflow
     - usage M2 / M3 / M4 / M5 / M6 / M7
     - setup WNS at SS (ps)
     - hold
   * - grt-1
     - cts-1
     - 0
     - 36 / 37 / 26 / 15 / 17 / 1.5%
     - not repaired (repair skipped to reach detailed routing sooner)
     - not repaired
   * - grt-2
     - cts-2
     - 0
     - 37 / 37 / 24 / 14 / 16 / 2.1%
     - -27.1 (23 endpoints, TNS -0.46 ns)
     - met with 10 ps margin (591 more hold buffers)

Global-route timing uses the router's parasitic estimate. The worst paths of
grt-2 end in the detector's correlation and curvature registers.

Detailed routing
----------------

route-1 (placement of cts-1) stopped after 20% of the first iteration::

    [ERROR DRT-0255] Maze Route cannot find path of net core_clk in worker of routeBox ( 159600 0 ) ( 163590 3990 ).
    [ERROR DRT-0255] Maze Route cannot find path of net core_rst_n in worker of routeBox ( 199500 0 ) ( 203490 3990 ).

The south-edge pins were 48 nm squares on M4 at the die edge. M4 runs along
the edge there, and a via up to M5 would put its enclosure outside the die,
so the router had no way out of the pin. The north and south pins are now
0.288 um deep (``flow/pins.tcl``); the saved databases of both runs were
reshaped by a one-off script to the same pins, after which the first
iteration went past this point. With 8 threads the route then grew to 42 GB
and the system stopped it.

route-2 (placement of cts-2) ran with 6 threads::

    [INFO DRT-0199]   Number of violations = 54265.
    [INFO DRT-0267] cpu time = 03:44:35, elapsed time = 00:38:58, memory = 44967.66 (MB), peak = 47452.46 (MB)

It was stopped by hand in the second iteration at 47.7 GB, with no memory
left for anything else. The design has 157,611 cells at synthesis and about
170,000 placed with tree and hold buffers, three times the 50,000 planned, and
the closing note of the installed flow gives 19 GB for a flat 59,000. The next
attempts are fewer threads (the first iteration's workers hold most of the
memory), a route split by ``-droute_end_iter`` into saved steps, and a look at
where the first iteration's violations sit before spending another hour on
it.

route-3 (placement of cts-2, 8 threads) ran with jemalloc in place of the C
library's allocator (``LD_PRELOAD``, now the ``ROUTE_MALLOC`` setting of the
Makefile for every stage that routes). The router keeps about a quarter of
the die's workers in memory at a time, and with the C library's allocator
their memory was not given back between batches. With jemalloc it was::

    [INFO DRT-0199]   Number of violations = 54265.

The first iteration took 30 minutes and peaked at 46.3 GB, near the end of
the iteration; the later iterations stayed near 5 GB. Only one detailed
route can run on this machine at a time, and nothing large beside it. The
run was in its later iterations when the machine was shut down, and its
results were lost with it.

Stage times of cts-2 and grt-2 (6 to 8 threads)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 5 min 24 s
   * - floorplan, macros, taps, grid
     - 2 min 51 s
   * - global placement with scan stitching
     - 24 min 43 s
   * - resize and detailed placement with setup repair
     - 15 min 19 s
   * - clock tree, SRAM branches, setup and hold repair
     - 21 min 54 s
   * - global route with repair
     - 27 min 27 s
   * - detailed route, first iteration
     - 39 min (stopped in the second)
