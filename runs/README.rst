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

The records are place-1.rst (place-0 to place-2) and mutants-1.rst.
