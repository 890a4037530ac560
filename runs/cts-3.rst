Clock tree run cts-3 and tree trials
====================================

cts-3 is the tree of the rebuild from a clean checkout (flow of ``f9a3426``,
built at ``75ba0dc``, 8 threads). The flow and RTL are those of cts-2, but the
placement came out differently on this machine: placed setup at SS was
-0.6 ps (cts-2's placement: -26.9 ps). The figures below are of this build.

Tree and repair
---------------

The tree step, with SRAM branches and repair, took 18 min 32 s::

    [INFO RSZ-0094] Found 823 endpoints with setup violations.
    final |  5 | 369 | 52 | 5 | 32 | +0.0% |  0.211 | 0.0 | 0.0 | 0 |
    [INFO RSZ-0046] Found 6417 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9157 hold buffers.

Hold buffers and the detailed placement after them took setup back to
-39.7 ps (``flow/report_timing.tcl``, ``func``), on the egress read counters
and one root-gate enable. Global route repaired it to -17.1 ps (8 endpoints,
TNS -0.105 ns) with no overflow, and met hold with 755 more buffers.

``flow/report_clocks.tcl`` on the tree, parasitics estimated from placement::

    clk_core insertion delay: min 497.1 ps, mean 549.8 ps, max 610.5 ps
    clk_core skew: 113.4 ps
    clk_fft insertion delay: min 197.7 ps, mean 204.9 ps, max 214.0 ps
    PASS sram: clk_core at slow: largest SRAM clock lead 36.1 ps, limit 40 ps

Where the insertion delay goes
------------------------------

Even the earliest ``clk_core`` register is at 497 ps, so the target is missed
by depth, not by balance. The medians of the units lie between 540 and 561 ps,
and the skew comes from a few leaves. One late path through the sequencer's
gate, at SS:

.. list-table::
   :header-rows: 1

   * - section
     - cells
     - arrival (ps)
   * - input port and its driving cell
     - 
     - 33
   * - pin to tree root, 215 um from the south edge to the sinks' centre
     - three repair buffers (BUFx6f, BUFx6f, BUFx12f)
     - 200
   * - upper tree
     - three BUFx16f
     - 310
   * - root gate
     - ICGx2 (SLVT)
     - 336
   * - gated subtree
     - seven BUFx16f, most with a fanout of two
     - 541

The builder's H-tree branches in two at every level, so a unit of several
thousand registers gets seven levels below its gate. The pin-to-root stretch
is long because the pin sits on the south edge and the sinks' centre is
161 um north of it.

Trials
------

To see which of these can be cut, the tree was rebuilt four ways on the
placement of this build, without SRAM branches or repair, and the register
arrivals of ``clk_core`` read at SS (parasitics estimated from placement, clock
wires on M5). These were scratch runs outside the flow.

.. list-table::
   :header-rows: 1

   * - tree
     - clock buffers
     - min / median / max arrival (ps)
   * - as in the flow
     - 1,454
     - 442 / 504 / 561
   * - pin-to-root repair buffers replaced by three BUFx16f, evenly spaced
     - 1,454
     - 486 / 548 / 605
   * - ``-balance_levels``
     - 1,454
     - 442 / 504 / 561
   * - ``-sink_clustering_size 30 -sink_clustering_max_diameter 60``
     - 1,017
     - 440 / 508 / 546

Larger clusters take a third of the clock buffers away and 15 ps off the
latest arrival, but leave the median where it was. Evenly spaced large
buffers on the trunk were slower than the repair buffers, so the trunk's wire
is what costs, not its cells. None of the four comes within 190 ps of the
350 ps target.

Insertion delay and skew of ``clk_core`` therefore stay pending after three
attempts (cts-1, cts-2, and these trials). Reaching 350 ps needs a tree with
fewer, wider levels than the builder makes: a hand-placed trunk on M7 from
the pin to taps near the root gates, and a subtree of at most three levels
below each gate. That is not built yet. The larger clusters are worth taking
into the next tree for their buffer count alone.
