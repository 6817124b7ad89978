Runs
====

Each row is one run of the flow from a clean build folder. The records beside
this file give the reports behind each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Core area (um2)
     - Record
   * - place_first
     - 4e32ffa
     - global placement
     - +25.9
     - 0
     - -25.4 (ideal clocks)
     - 0 (estimate)
     - not run
     - 34,227
     - ``place_first.rst``
   * - route_first
     - cd2919c
     - GDS and views
     - +33.7 (SS)
     - 0
     - +30.6 SS, +9.0 FF
     - 0 (4 gcell edges over the derated capacity)
     - 0
     - 34,227
     - ``route_first.rst``
