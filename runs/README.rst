Runs
====

One row a run that reached a stage worth recording. Timing is at SS in
``func`` unless the row says otherwise; SRAM figures rest on typical-only
views and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um^2)
   * - ``place-0``
     - ``3dff5f5``
     - detailed placement
     - -296.5
     - -10.2
     - +31 (ideal clocks)
     - not run
     - not run
     - 18,772
   * - ``place-1``
     - ``c03d958``
     - detailed placement
     - -0.1
     - -0.0001
     - +31 (ideal clocks)
     - not run
     - not run
     - 17,870 at floorplan

   * - ``place-2``
     - ``520a612``
     - detailed placement
     - +0.2 (shift: -24.9)
     - 0 (shift: -0.025)
     - +31 (ideal clocks)
     - not run
     - not run
     - 17,861 at floorplan
   * - ``place-3``
     - ``f8d9ccb``
     - detailed placement
     - -0.3 (shift: +277.3)
     - -0.0005
     - ideal clocks
     - not run
     - not run
     - 17,483 at synthesis
   * - ``cts-1``
     - ``f8d9ccb``
     - clock tree, repair
     - -8.75
     - -0.015
     - -148.9 (5,603 endpoints at FF)
     - not run
     - not run
     - +2.3% hold buffers
   * - ``grt-1``
     - ``f8d9ccb``
     - global route, repair skipped
     - not repaired
     - not repaired
     - not repaired
     - 0
     - not run
     -
   * - ``route-1``
     - ``f8d9ccb``
     - detailed route, stopped (DRT-0255, then memory)
     -
     -
     -
     - 0
     - not reached
     -
   * - ``place-4``
     - ``f9a3426``
     - detailed placement
     - -26.9
     - -1.2
     - -10.1 (ideal clocks)
     - not run
     - not run
     - 19,991 at synthesis
   * - ``cts-2``
     - ``f9a3426``
     - clock tree, repair
     - -14.4
     - -0.03
     - met (+10 margin, 9,270 hold buffers)
     - not run
     - not run
     - +1.5% hold buffers
   * - ``grt-2``
     - ``f9a3426``
     - global route, repair
     - -27.1
     - -0.46
     - met (+10 margin, 591 more)
     - 0
     - not run
     - 46,044 with macros
   * - ``route-2``
     - ``f9a3426``
     - detailed route, stopped by hand at 47.7 GB
     -
     -
     -
     - 0
     - 54,265 after iteration 1
     -
   * - ``route-3``
     - ``f9a3426``
     - detailed route with jemalloc, lost when the machine was shut down
     -
     -
     -
     - 0
     - 54,265 after iteration 1
     -
   * - ``place-5``
     - ``f9a3426``
     - detailed placement (rebuild at ``75ba0dc``)
     - -0.6
     - -0.0006
     - -10.1 (ideal clocks)
     - not run
     - not run
     - 44,609 with macros
   * - ``cts-3``
     - ``f9a3426``
     - clock tree, repair
     - -39.7
     - -5.5
     - met (+10 margin, 9,157 hold buffers)
     - not run
     - not run
     - 45,242 with macros
   * - ``grt-3``
     - ``f9a3426``
     - global route, repair
     - -17.1
     - -0.105
     - met (+10 margin, 755 more)
     - 0
     - not run
     - 46,043 with macros
   * - ``route-4``
     - ``f9a3426``, ECO ``7f3b186``
     - detailed route, ECO, fill, GDS, whole ``signoff``
     - +0.2 (extracted; -12.1 before the ECO)
     - 0
     - -10.7 at FF on SRAM write data (230 endpoints in ``signoff``)
     - 0
     - 0 after 6 router iterations
     - 46,043 with macros at global route
   * - ``place-6``
     - ``637b9b9``
     - detailed placement (rebuild from synthesis)
     - +0.4
     - 0
     - ideal clocks
     - not run
     - not run
     - 44,500 with macros
   * - ``cts-4``
     - ``637b9b9``
     - clock tree, repair
     - -97.5
     - -11.8
     - met (+10 margin, 11,024 hold buffers and 1,985 SRAM input hold cells)
     - not run
     - not run
     - 45,146 with macros
   * - ``grt-4``
     - ``637b9b9``
     - global route, repair
     - -7.9
     - -0.008
     - met (+10 margin, 742 more)
     - 0
     - not run
     - 46,187 with macros
   * - ``route-5``
     - ``637b9b9``
     - detailed route, ECO, fill, GDS, part of ``signoff``
     - +0.9 (extracted, worst of SS and FF; -18.7 before the ECO)
     - 0
     - -4.6 after the ECO
     - 0
     - 0 after 5 router iterations
     - 46,187 with macros at global route
   * - ``place-7``
     - ``a821ac6``
     - detailed placement (rebuild from synthesis, grid of ``ir-1``)
     - -0.1 (2 endpoints)
     - -0.0002
     - ideal clocks
     - not run
     - not run
     - 44,501 with macros
   * - ``cts-5``
     - ``a821ac6``
     - clock tree, repair
     - -78.1 (``func``, 410 endpoints)
     - -5.47
     - met in the flow's mode (+10 margin, 11,938 hold buffers and 1,968
       SRAM input hold cells)
     - not run
     - not run
     - 45,144 with macros
   * - ``grt-5``
     - ``a821ac6``
     - global route, repair
     - -5.35
     - -0.028
     - met (+10 margin, 1,079 more)
     - 0
     - not run
     - 46,270 with macros
   * - ``route-6``
     - ``a821ac6``
     - detailed route, ECO, fill, GDS, whole ``signoff``
     - -5.3 (``signoff``, ``func`` at SS; +0.8 in the flow's ECO, -47.7
       before it)
     - -0.030
     - -9.2 at FF (17 endpoints in ``signoff``)
     - 0
     - 0 after 6 router iterations; ``signoff`` drc passes
     - 46,270 with macros at global route
   * - ``cts-6``
     - flow after ``a821ac6``
     - clock tree and repair on ``place-7``, new SRAM branches, feed and
       leaf balance
     - -39.3 (``func``, 911 endpoints)
     - -10.5
     - met in the flow's mode (10,339 hold buffers and 1,785 SRAM input
       hold cells)
     - not run
     - not run
     - not measured
   * - ``place-8``
     - flow of ``bbdf99f`` without its placement wrapper, RTL of ``a821ac6``
     - detailed placement, units started in regions but moved to the core
       centre by the flow's global placement
     - +0.7
     - 0
     - not run
     - not run
     - not run
     - not measured
   * - ``place-9``
     - flow of ``bbdf99f`` with the delay spread in the detector's region,
       RTL of ``bc27aae``
     - detailed placement, units kept in their regions
     - -71.7 (300 endpoints, all in ``u_delay_spread``)
     - -7.4
     - not run
     - not run
     - not run
     - not measured
   * - ``place-10``
     - ``bbdf99f`` flow and ``bc27aae`` RTL
     - detailed placement, delay spread started beside the detector
     - -0.1 (one endpoint)
     - -0.0001
     - not run
     - not run
     - not run
     - 21,696 (54% with macros)
   * - ``grt-10``
     - ``bbdf99f`` flow (tree of ``cts-6``), ``bc27aae`` RTL
     - tree and global route on ``place-10``
     - -14.2 (flow mode)
     - -0.137
     - met in the flow's mode (8,056 hold cells)
     - none
     - not run
     - not measured
   * - ``grt-10n``
     - flow of ``cts-8`` D, ``bc27aae`` RTL
     - new tree, balance on global routes and global route on ``place-10``
     - -30.0 (flow mode, 63 endpoints)
     - -0.504
     - met in the flow's mode (7,707 hold cells)
     - none
     - not run
     - not measured
   * - ``route-10``
     - ``4f66f6e`` flow, ``bc27aae`` RTL
     - detailed route, ECO, fill, GDS and the whole ``signoff`` run on
       ``grt-10n``
     - +4.5 (sign-off, SS)
     - 0
     - -3.6 at FF (sign-off, 5 endpoints)
     - none
     - 0 violations
     - 22,457 (sign-off)
   * - ``route-11``
     - ``9bc0d9a`` flow, ``bc27aae`` RTL
     - routed ECO, second swap ECO, fill, GDS and the whole ``signoff`` run
       on ``route-10``: SIGNOFF PASS
     - +7.1 (sign-off, SS)
     - 0
     - +5.6 at FF (sign-off)
     - none
     - 0 violations
     - 22,508 (sign-off)
   * - ``route-12``
     - ``1049738`` flow with ``ECO_TRUNK_GUIDES=1``, ``bc27aae`` RTL
     - ``route-11``'s routed ECO again with the trunk's guides out of the
       M6 supply bands, second swap ECO, fill and GDS; no whole ``signoff``
       run. Trunk share 94.74%
     - +8.6 (flow's extraction, after the second swap ECO)
     - 0
     - +5.4 at FF (flow's extraction)
     - none
     - 0 violations
     - not read
   * - ``route-13``
     - ``7089111`` flow, ``bc27aae`` RTL
     - release 1.0: ``make signoff`` on a clean checkout, every stage from
       synthesis to GDS, the whole ``signoff`` run (SIGNOFF PASS) and the own
       checks (SIGN-OFF CHECKS OPEN, each failing item pending)
     - +6.1 (sign-off, SS)
     - 0
     - +4.9 at FF (sign-off)
     - none
     - 0 violations
     - 22,509 (sign-off)
   * - ``route-15``
     - ``43b4434`` flow to the detailed route, ``cf55028`` for the last
       routed ECO, ``4ad31bd`` RTL; sign-off at ``cbc5b46``
     - release 1.0.1: the repaired ingress resets with release 1.0's flow,
       the ECOs, the last routed ECO, fill, GDS, the whole ``signoff`` run
       (SIGNOFF PASS) and the own checks (open on pending rows; views
       and their self-test passed after ``0f78541``)
     - +1.8 (sign-off, SS)
     - 0
     - +2.1 at FF (sign-off)
     - none
     - 0 violations
     - 22,606 (sign-off)
   * - ``route-16``
     - ``e998183`` flow (pins of ``flow/pins.tcl``), ``42ffef4`` for the
       last routed ECO, ``ad44bb9`` for the closing swap ECO, ``4ad31bd``
       RTL; metal check ``7bdd65c``
     - the head's flow with M4 pins of 0.264 and 0.216 um, built by ``make
       finish`` from an empty folder through the ECOs to GDS; the
       whole-die metal check on the final GDS, the sign-off drc (seed 13)
       on the detailed route, and sign-off slack, electrical and clocks on
       the final layout (slack and clocks fail)
     - -9.7 (sign-off, SS; 7 endpoints)
     - -0.028 (sign-off, SS)
     - -0.6 at FF (sign-off, one scan path)
     - none
     - 0 violations; metal check PASS
     - not recorded

The records are place-1.rst (place-0 to place-2), cts-1.rst (place-3,
cts-1, place-4, cts-2), route-1.rst (grt-1, route-1, grt-2, route-2,
route-3), cts-3.rst (place-5, cts-3, grt-3 and the tree trials),
route-4.rst, route-5.rst (place-6 to route-5), ir-1.rst (grid trial),
route-6.rst (place-7 to route-6), cts-6.rst (tree trial), ir-2.rst (cause
of the drop of route-6), place-8.rst (place-8 to grt-10), cts-8.rst (tree
trials and grt-10n), route-10.rst, route-11.rst, route-12.rst, route-13.rst, route-14.rst, route-15.rst, route-16.rst and mutants-1.rst. Runs place-3 and later give WNS after repair in the flow's
own mode (both test inputs free); grt-2 timing uses global-route
estimates.
