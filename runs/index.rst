Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - first synthesis, four lanes (``lane_count.rst``)
     - before 72a955c
     - synthesis
     - -42 (estimate)
     -
     -
     -
     -
     - 187,003
     - 53,362.7
   * - first synthesis, two lanes (``lane_count.rst``)
     - before 72a955c
     - synthesis
     - +3 (estimate)
     -
     -
     -
     -
     - 132,583
     - 45,344.4
