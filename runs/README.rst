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
