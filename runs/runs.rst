Runs
====

One row for each run that decided something. Slack figures are at the slow
corner in func, in ns. Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - R01 first synthesis
     - f9ddc06
     - synthesis
     - +0.17 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 1,449,520 (cells)
   * - R02 first placement
     - f9ddc06
     - detailed placement
     - +0.373
     - 0
     - not run
     - not run
     - not run
     - 1,685,733 (design)
