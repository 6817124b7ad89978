Release 1.1 run
===============

The release 1.1 layout was built once, from an empty build folder in a fresh
clone, and signed off on that build. Every figure of release 1.1's README
came from this run.

Steps
-----

1. A fresh clone of commit 0eba304 with an empty build folder ran
   ``make signoff SIGNOFF_ARGS=--record`` from 16:19. Synthesis, the layout
   and the views ran through, and the own scan shift simulation stopped: the
   clock tree had given the trunk and leaf buffers of the port registers the
   same names as the nets they drive, which the simulator's netlist reader
   refuses.
2. With the nets renamed (commit 8eab3da), ``make signoff
   SIGNOFF_ARGS=--record`` ran again on the same build at 16:31. The stages
   up to the scan chains were up to date by the content of their inputs, and
   the clock tree, routing, ECO, finish and views were rebuilt. Every own
   check passed and failed on its bad case. The sign-off (16:50 to 17:17)
   then failed in two checks, with 27 passed. ``gatesim`` failed all 22 runs
   at 1.5 ns, because the testbench's model of the reset synchronizer
   started released and took a random power-up beat for a held result.
   ``rebuilt`` failed because ``views/`` still held release 1.0's views.
3. With the testbench's port checks starting at the third edge after
   power-up (commit 3662e2d) and the views of this build committed (commit
   2d0d12e), ``signoff run signoff/kunene_rti.toml --record`` on the same
   build gave SIGNOFF PASS (17:19 to 17:51), 29 checks passed. Its figures are in ``runs/signoff.csv``
   (commit 582f07f).
4. The clone, updated to that commit, ran ``signoff run
   signoff/kunene_rti.toml --release`` on the same build: SIGNOFF PASS from
   17:51 to 18:34, 30 checks passed: the 29 of the recording run and
   ``record`` (17 of 17 figures within 2% of ``runs/signoff.csv``). Frozen,
   antenna, levels and faults were not applicable, and its figures equal the
   recording run's. A CI dry run and a placement trial ran beside it, so it
   took 2,281 s.

Stage times
-----------

.. list-table:: ``make signoff`` on the release build, 8 threads
   :header-rows: 1

   * - Stage
     - Seconds
     - Stage
     - Seconds
   * - synthesis, floorplan, pins, grid, M7 reservation, scan swap
     - 10
     - routing
     - 49
   * - placement with the stream strips and spare cells
     - 13
     - ECO (nothing to repair)
     - 64
   * - scan stitch
     - 2
     - fill, GDS, extraction, layout picture
     - 97
   * - clock trees, port trunks and scan reorder
     - 247
     - views and hand-off constraints
     - 54
   * - own checks and their bad cases
     - 660
     - sign-off with ``--record``
     - 1,919

The stage times come from the build folder's file times. The flow's own
timing at the end: setup +25.4 ps SS and +283.3 ps FF, hold +9.4 ps SS and
+4.1 ps FF. Hold repair on global routes added 821 cells, and the ECO found no
hold slack under its 1 ps margin.

Verdicts
--------

.. list-table:: Sign-off with ``--record``, commit 2d0d12e
   :header-rows: 1

   * - Check
     - Verdict
   * - lock
     - PASS (2 items)
   * - design, bench, coverage, mutants, gatesim
     - PASS (14, 15, 3, 2, 22 items)
   * - size, equiv, rtl, structure, crossings
     - PASS (2, 6, 7, 7, 8 items)
   * - placement, macros, grid, routing, power, ir
     - PASS (4, 11, 7, 5, 4, 2 items)
   * - drc, lvs
     - PASS (3 and 7 items)
   * - corners, parasitics, slack, clocks, electrical
     - PASS (11, 3, 36, 16, 13 items)
   * - sdc, constrained, exceptions
     - PASS (21, 19, 3 items)
   * - rebuilt, goals
     - PASS (10 and 2 items)
   * - frozen, antenna, levels, faults, record
     - N/A: nothing frozen, no antenna rules in the kit, one level, no
       listed fault, a recording run

The first sign-off of the same build (step 2) passed the same checks but
``gatesim`` and ``rebuilt``, with equal figures.

Own checks of the same build, all passed and each failing on its bad case:
floorplan (outline, 52.07% at the floorplan, 54.13% routed without fill,
8 chains with all 11,247 scan flops, 162 spare flops off the chains with
their inputs tied, every stream stage register and port buffer in its strip
within 3 um of its pin), clock (insertion 261.8 ps at SS, SRAM lead 74.7 to
100.2 ps at SS and 44.7 to 56.3 ps at FF), SLVT share 7.7%, stream pins and
reserved M7 tracks, scan shift through all 8 chains, four-state reset,
abstract, Liberty views (worst 5.4 ps), hand-off constraints (within
0.001 ps), stream output load (13 fF against at most 11.28 fF), seam (+641.8
ps setup at SS, +79.8 ps hold at FF), row of four.

Figures
-------

.. list-table:: Sign-off slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +25.9
     - +9.4
   * - ``func``
     - TT
     - +215.4
     - +5.5
   * - ``func``
     - FF
     - +286.1
     - +4.5
   * - ``shift``
     - SS
     - +638.7
     - +9.4
   * - ``shift``
     - TT
     - +749.3
     - +5.5
   * - ``shift``
     - FF
     - +802.6
     - +4.5

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS, worst
     - +39.1 ps
     - +25.9 ps (``lane1.phase[4]`` to an aligner shift register)
   * - Hold at FF, worst
     - +6.9 ps
     - +4.5 ps (``scan_in[2]`` to the first flop of its chain)
   * - core_clk mean arrival at SS, TT, FF
     - 246.8, 180.7, 143.2 ps
     - 261.7, 192.1, 153.6 ps
   * - Port registers from the mean, core_clk (limit 50 ps)
     - 20.4 ps
     - 16.3 ps
   * - Clock skew, clock slew at TT
     - 37.5 ps, 24.2 ps
     - 29.0 ps, 23.7 ps
   * - Power at TT, workload
     - 75.10 mW (clock 6.53 mW, leakage 1.13 mW)
     - 76.27 mW (clock 6.97 mW, leakage 1.14 mW), 42.0 mW of it in the
       macros (estimate)
   * - Static IR drop
     - VDD 1.19%, VSS 0.75%
     - VDD 1.19% (8.36 mV), VSS 0.75% (5.26 mV)
   * - Cells, synthesized, at placement, routed
     - 49,747, 53,705, 56,261
     - 49,828, 53,897, 55,830, and 810 spare cells
   * - Hold cells
     - 2,124 (146.9 um2)
     - 836 (59.7 um2), with 656 delay cells as input port buffers
   * - Cell area, utilization of the core
     - 8,499.7 um2, 54.03%
     - 8,628.9 um2, 54.41%
   * - Stream output load, largest stream input of the views
     - 8 fF, 14.6 fF
     - 13 fF, 11.3 fF
   * - Stream crossing between copies, setup at SS and hold at FF
     - +434.8 ps, +136.3 ps (timed on the views by the seam check)
     - +641.8 ps, +79.8 ps
   * - SLVT share
     - 7.0%
     - 7.7%
   * - Liberty views against the block, worst
     - 6.8 ps
     - 5.4 ps
   * - DRC, LVS
     - 0 violations, 7 of 7
     - 0 violations, 7 of 7 (39,007 markers in the 11 unjudged rules on
       74 of 368 windows)
   * - Mutants, equivalence with the RTL
     - 30 of 30 and 19 of 20 caught; 441 points on random runs
     - 30 of 30 and 19 of 20 caught (survivor 104); 435 of 36,346 points on
       random runs
   * - Bench
     - 5.00 cycles per test, 4.98 sparse
     - 5.00 cycles per test, 4.98 sparse, lines and branches 100%

The setup slack at SS is 13 ps smaller than in release 1.0 and the worst
paths lie inside lane 1 (``runs/floorplan_units.rst``). The resynthesis for
the new stream load and the new placement moved them. The hold slack at FF
is 2.4 ps smaller because the hold repair no longer pads endpoints that meet
hold narrowly (``runs/hold_cells.rst``).
