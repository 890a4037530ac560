Routing run route-4
===================

route-4 is the first detailed route of the full design that finished. It
routed the global route of grt-3 (flow of ``f9a3426``, rebuilt at
``75ba0dc``) with 10 threads and jemalloc.

First attempt
-------------

The first start was stopped by the kernel in the second iteration::

    Out of memory: Killed process 29176 (openroad.bin) total-vm:58089924kB, anon-rss:45316628kB

The router alone had reached 45.3 GB, and a 4 GB dry run of the ECO script
beside it took the rest. The machine has no swap, so a 16 GB swap file was
added for the second start and nothing else large ran beside the router's
first two iterations. Swap was not used.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 54,126
   * - 1
     - 8,662
   * - 2
     - 6,364
   * - 3
     - 291
   * - 4
     - 19
   * - 5
     - 0

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 13:18:47, elapsed time = 01:25:46, memory = 5633.59 (MB), peak = 45835.98 (MB)
    Total wire length = 1356934 um.
    Total number of vias = 1768331.
    [INFO ANT-0002] Found 0 net violations.

The first two iterations peaked near 46 GB each; the later ones stayed under
10 GB.

Timing after routing
--------------------

Extracted with the platform's rules, the routed database had (flow mode, both
corners)::

    [INFO FLW-0960] Before the ECO: setup -12.1 ps, hold -10.7 ps.

Setup failed on 42 endpoints at SS, in the egress output register (paths from
``m_axis_tready``), the detector's correlation registers and lane 1. Hold
failed at FF on 123 write-data inputs of two SRAMs (``u_pilot1``,
``u_estimate1``), whose routed clocks lead their registers by more than the
global route had shown. In ``shift`` setup had 186.6 ps and hold 10.5 ps to
spare.

ECO
---

The resizer's own repair could not run on the routed database. Without
incremental global routing it crashed in its first move; with it, it stopped
on a net it could not rebuild::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_lane\[1\].u_mmse_lane/_30486_/Y' ...

``flow/eco.tcl`` therefore only swaps cells between the LVT, RVT and SLVT
flavours, which share footprint and pins, so no wire changes. Every cell of a
failing setup path goes to SLVT; for a failing hold path, the cell nearest the
endpoint that keeps 20 ps of setup slack goes one flavour slower. A first
version read the paths' cells while swapping and crashed the timer, since a
swap rebuilds the graph under the paths; the cells are now read first.
