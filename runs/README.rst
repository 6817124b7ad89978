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
   * - signoff_first
     - e4b06f2
     - GDS, views and whole sign-off (SIGNOFF PASS on 2f90d4f)
     - +43.8 (SS, sign-off)
     - 0
     - +7.4 SS, +3.9 FF
     - 0 (24 gcell edges over the derated capacity)
     - 0
     - 34,227
     - ``signoff_first.rst``
   * - signoff_eco
     - 8ac8dc6
     - hold ECO, GDS, views and whole sign-off with ``--record`` (SIGNOFF PASS)
     - +43.8 (SS, sign-off)
     - 0
     - +30.7 SS, +9.6 FF
     - 0 (24 gcell edges over the derated capacity)
     - 0
     - 34,227
     - ``signoff_eco.rst``
   * - signoff_release
     - 6d7032f (sign-off on 8990584 and 6fb733b)
     - clean build to GDS and views, own checks, whole sign-off with
       ``--record`` and ``--release``
     - +39.1 (SS, sign-off)
     - 0
     - +26.6 SS, +6.9 FF
     - 0 (36 gcell edges over the derated capacity)
     - 0
     - 34,227
     - ``signoff_release.rst``, ``hold_cells.rst``, ``floorplan_units.rst``,
       ``row_of_four.rst``
   * - signoff_release11
     - 0eba304 (layout from 8eab3da, sign-off on 2d0d12e and 582f07f)
     - clean build to GDS and views, own checks, whole sign-off with
       ``--record`` and ``--release``
     - +25.9 (SS, sign-off)
     - 0
     - +9.4 SS, +4.5 FF
     - 0 (14 gcell edges over the derated capacity)
     - 0
     - 34,227
     - ``signoff_release11.rst``, ``hold_cells.rst``, ``floorplan_units.rst``,
       ``spare_cells.rst``
   * - signoff_release12
     - efcafe3 (sign-off on 65eeed6)
     - clean build of both releases to GDS and views, own checks of both
       layouts, the metal change, whole sign-off of both configurations
       with ``--release`` (release 1.2 recorded on a second build)
     - +25.9 (SS, sign-off)
     - 0
     - +9.0 SS, +4.2 FF
     - 0 congestion markers on the 73 rerouted nets
     - 0
     - 34,227
     - ``signoff_release12.rst``, ``layout_r12.png``
   * - bench_ratios
     - 0564c58 (sign-off on 13f0efc)
     - clean build of both releases to GDS and views with their own checks,
       the clock sweeps and bad cases, the mutant draws with seeds 2 and 3,
       whole sign-off of both configurations with ``--release``
     - +25.9 (SS, sign-off)
     - 0
     - +9.0 SS, +4.2 FF (release 1.2)
     - as release 1.2
     - 0
     - 34,227
     - ``bench_ratios.rst``
   * - timing_1100_base
     - a9e67e7 (sign-off of the 1,100 MHz configuration on 528e862)
     - the sources with release 1.2's function at 0.909 ns, no other RTL
       change: GDS and a whole sign-off without views (28 passed,
       ``rebuilt`` and ``record`` not yet possible)
     - +34.1 (SS, sign-off, 0.909 ns)
     - 0
     - +26.2 SS, +1.3 FF
     - 0 (13 gcell edges over the derated capacity)
     - 0
     - 34,227
     - ``timing_1100.rst``
   * - timing_1100_rtl
     - RTL of 0eed7a4
     - the retimed RTL at 0.909 ns to GDS; the own clock check then failed an
       SRAM clock lead at FF
     - +32.4 (SS, flow, 0.909 ns)
     - 0
     - +2.0 FF (flow)
     - 0 (13 gcell edges over the derated capacity)
     - 0
     - 34,227
     - ``timing_1100.rst``
   * - signoff_release20
     - 9526943 (layout), ceca260 (views, recording runs), 7f0e9ee (release
       run)
     - clean build to GDS and views, own checks, sweeps, mutant draws, whole
       sign-off of both grades with ``--record`` and ``--release``
     - +26.0 (SS, sign-off, 0.909 ns); +117.0 at 1.0 ns
     - 0
     - +24.9 SS, +5.7 FF
     - 0 (9 gcell edges over the derated capacity)
     - 0
     - 34,227
     - ``signoff_release20.rst``, ``timing_1100.rst``, ``bench_faults.rst``,
       ``layout.png``
   * - release21_first
     - layout of 48fd699
     - macro clock gates hung on the tree, GDS and views, the own clock
       check, a partial sign-off of the 1,100 MHz configuration (equiv,
       power, slack, clocks, electrical); ``electrical`` failed on
       ``core_id[5]``
     - +27.0 (SS, sign-off, 0.909 ns)
     - 0
     - +17.4 SS, +2.3 FF
     - 0 (11 gcell edges over the derated capacity)
     - 0
     - 34,227
     - ``signoff_release21.rst``
   * - release21_ecbf67a
     - ecbf67a (layout), e75ec2d (views, recording runs), afed801
       (their figures)
     - rebuild from the floorplan to GDS and views, own checks of a fresh
       clone, whole sign-off of both grades with ``--record``; the release
       run was stopped when 578 north and south pins were found off release
       2.0's places
     - +27.2 (SS, sign-off, 0.909 ns); +117.4 at 1.0 ns
     - 0
     - +23.7 SS, +6.0 FF
     - 0 (11 gcell edges over the derated capacity)
     - 0
     - 34,227
     - ``signoff_release21.rst``
   * - release21_pins
     - e03360f
     - north and south pins from release 2.0's table, rebuild from the
       floorplan to GDS and views; ``own-floorplan`` then failed on a
       stream stage register 0.27 um out of its strip
     - +30.9 (SS, flow, 0.909 ns)
     - 0
     - +9.2 SS, +4.5 FF (flow)
     - 0 (16 gcell edges over the derated capacity)
     - 0
     - 34,227
     - ``signoff_release21.rst``
   * - release21_stages
     - fffd169 (layout), a2e8d4b (views)
     - stream stages held still through repair, rebuild from the floorplan
       to GDS and views; ``own-clock`` then failed a macro clock lead at
       28.8 ps at FF in a fresh clone, and the recording runs were stopped
     - +31.1 (SS, flow, 0.909 ns)
     - 0
     - +8.0 SS, +4.9 FF (flow)
     - 0 (19 gcell edges over the derated capacity)
     - 0
     - 34,227
     - ``signoff_release21.rst``
   * - signoff_release21
     - dd1bcd9 (layout), 9425780 (views, recording runs), 14ed343
       (their figures)
     - rebuild from the clock step to GDS and views, own checks of a fresh
       clone with the same layout, sweeps, mutant draws, whole sign-off of
       both grades with ``--record``, then ``make signoff
       SIGNOFF_ARGS=--release`` on a fresh clone of 14ed343: SIGNOFF PASS at
       both grades, 30 checks passed each
     - +33.0 (SS, sign-off, 0.909 ns); +96.3 at 1.0 ns
     - 0
     - +22.3 SS, +3.1 FF
     - 0 (16 gcell edges over the derated capacity)
     - 0
     - 34,227
     - ``signoff_release21.rst``, ``power_1100.rst``, ``layout.png``
