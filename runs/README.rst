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
   * - signoff_release22
     - dfc1855 (layout), 3861e26 (views), 699af99 (figures of the
       recording runs)
     - hold repairs at 7 ps on the endpoints under it alone, rebuild from
       the floorplan to GDS and views, own checks of a fresh clone with the
       same layout (``own-row-timing`` included), sweeps, mutant draws,
       whole sign-off of both grades with ``--record``: SIGNOFF PASS at both
       grades, 29 checks passed each, then ``make signoff
       SIGNOFF_ARGS=--release`` on a fresh clone of 699af99: SIGNOFF PASS
       at both grades, 30 checks passed each
     - +32.8 (SS, sign-off, 0.909 ns); +123.1 at 1.0 ns
     - 0
     - +21.7 SS, +12.1 TT, +7.1 FF
     - 0 (14 gcell edges over the derated capacity)
     - 0
     - 34,227
     - ``signoff_release22.rst``, ``row_timing.rst``, ``hold_cells.rst``,
       ``layout.png``
   * - signoff_release23
     - e9a763f (RTL and layout), 29834c2 (views), b7f11a0 (figures of the
       recording runs), a4bc397 (release run)
     - the three mended faults, rebuild from synthesis to GDS and views with
       release 2.2's flow, own checks, sweeps, lane check and mutant draws
       of a fresh clone of 84fca3e with the same DEF, whole sign-off of both
       grades with ``--record``: SIGNOFF OPEN at both grades, 25 checks
       passed each, with bench, coverage, mutants and gate-level simulation
       open on the locked testbench's ID reads, and those four passed on
       the testbench copy; then ``make signoff SIGNOFF_ARGS=--release`` on
       the fresh clone updated to 041b70c: SIGNOFF FAIL at both grades on
       those items alone (26 checks passed each), the copy's four passed;
       with the locked testbench at ``ID`` 0x4B520102, ``make signoff
       SIGNOFF_ARGS=--release`` on a fresh clone of a4bc397: SIGNOFF PASS at
       both grades, 30 checks passed each
     - +35.0 (SS, sign-off, 0.909 ns); +91.8 at 1.0 ns
     - 0
     - +12.3 SS, +8.8 TT, +6.2 FF
     - 0 (14 gcell edges over the derated capacity)
     - 0
     - 34,227
     - ``signoff_release23.rst``, ``layout.png``

Check and record targets
------------------------

Besides the layout and sign-off targets, these make targets give the figures
of the records and the checks that CI runs. Each check named here must also
fail on its bad cases.

==================================  ==========================================================
Command                             What it does
==================================  ==========================================================
``make signoff-own``                The own checks of the routed layout, each also shown
                                    failing on a bad case: floorplan, utilization and scan
                                    chains, insertion delay, the lead and slew of each macro
                                    clock pin behind its gate and the skew between the two
                                    ports of each register file, SLVT share, the places of
                                    all pins and the reserved M7 tracks, scan shift
                                    simulation, four-state reset simulation, the abstract
                                    against the layout, the Liberty views against the
                                    extracted block at both periods, each grade's hand-off
                                    constraints against the flow's, the stream output load
                                    against the views' stream inputs, the seam between two
                                    abutted copies at both periods, a row of four copies
                                    from the GDS and LEF, and the same row timed flat
                                    (``own-row-timing``, with the bad case
                                    ``tests/cases/row_branch_late``).
``make own-pins``                   Checks the routed layout's pins and M7 wires: west and
                                    east stream pins in matched pairs, each of the 655 north
                                    and south pins at its row of ``flow/edge_pins.tsv``
                                    (release 2.0's places), and no M7 wire on a reserved
                                    track. ``make signoff-own`` runs it and shows it failing
                                    on ``tests/cases/pins_m7_bad`` and on
                                    ``tests/cases/edge_pin_moved`` (``launch_valid`` 60 um
                                    west).
``make check-gating``               The clock gating bench on the RTL: the two lane gates and
                                    the ten macro clock gates, each macro pin clocked in
                                    exactly the cycles with its enable high, then ten bad
                                    cases, each of which must fail every run with its own
                                    first error line. CI runs it.
``make check-bench-patches``        Runs the generator of the bench's fault patches into the
                                    build folder and fails on a committed patch or table that
                                    differs from its output, is missing or is extra, then
                                    must fail on ``tests/cases/check_stale_patch``. CI runs
                                    it.
``make check-fp-units``             The FP32 pipe unit bench on the RTL, and on two bad cases
                                    that must end in mismatches. CI runs it.
``make check-control-units``        The control unit bench (node queue, compactor, dispatcher
                                    and ray store) on the RTL, and on ten bad cases that must
                                    end in errors. CI runs it.
``make check-crossing-units``       The crossing unit bench (``CTRL`` to ``cull_mode`` and
                                    ``dispatch_enable``) on the RTL with a synchronizer model
                                    that may resolve late, and on one bad case that must end
                                    in errors. CI runs it.
``make check-lanes``                Every bench run on copies of the top at one, two and
                                    three lanes, with both rate figures held to 1.02 x
                                    10/``LANES`` cycles per test, and the bad case
                                    ``lanes_tag_short``, which must fail on the sparse figure
                                    of three lanes alone. CI and ``make signoff`` run it.
``make power-split``                Splits the power of one sign-off folder by group, unit
                                    and macro, with each macro's access rate, into
                                    ``build/power/split_1100.rst`` or ``split_1000.rst``.
                                    ``POWER_RUN`` names the folder,
                                    ``build/signoff/kunene_rti_1100`` by default.
``make check-power-split``          The power split on ``tests/cases/power_split_bad``, a run
                                    folder with a truncated instance table, which must stop
                                    on its sum with exit 1. CI runs it.
``make power-clock``                Compares the clock group of ``POWER_RUN`` with that of
                                    ``POWER_BEFORE`` by cell kind, part and unit, and
                                    ``make check-power-clock`` must fail on
                                    ``tests/cases/power_clock_bad``. CI runs the check.
``make sweep``                      Every bench run on the RTL at 60 points of core period,
                                    fabric period and phase (core 0.85 to 1.05 ns, fabric
                                    1.9 to 2.1 ns, four phases), 720 runs. ``make signoff``
                                    runs it.
``make sweep-ci``                   The sweep at 12 points, ``make check-bench-faults`` and
                                    the bad case ``snapshot_ack_pulse``, which must pass at
                                    the design's clocks and fail the grid. CI and ``make
                                    signoff`` run it.
``make mutant-draws``               The sign-off's mutation check with seeds 2 and 3 at both
                                    grades. ``make signoff`` runs it.
``make mutant-93``                  The proof that settles mutant 93 on a view of lane 1,
                                    with a stuck-at-0 case that must fail. ``make
                                    mutant-93-block`` compares the whole mutated block with
                                    the design and ends undecided.
``make mutant-104``                 The same for mutant 104 on a view of lane 0, and ``make
                                    mutant-104-block`` for the whole block.
``make runs-picture``               The placement picture by unit, the worst setup and hold
                                    paths, and the setup at SS of the ten macro clock gate
                                    enables.
``make runs-buses``                 Wire length, switching power at TT and worst setup slack
                                    of each SRAM read bus and the hit bank ports, on the
                                    activity of the build's sign-off run.
``make runs-trial-lanes``           The placement trial with the lanes held to the centre,
                                    measured against the build's own placement.
``make runs-spares``                The distance from each unit's registers to the nearest
                                    spare cluster.
``make runs-hold``                  The hold cells by class, unit and stage with area, power
                                    at TT, endpoints, cells per endpoint, worst hold at SS and
                                    FF and the setup at SS of the paths through them, after
                                    ``make signoff``.
``make runs-port-buffers``          The port buffers of the 656 stream and launch data
                                    inputs with the hold cells behind them, after ``make
                                    signoff``. ``PORT_BUFFER_BASE`` names the build folder of
                                    another release to measure beside it.
==================================  ==========================================================
