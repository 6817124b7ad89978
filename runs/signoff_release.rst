Release run
===========

The release layout was built once, from an empty build folder in a fresh
clone, and signed off on that build. Every figure of release 1.0's README
came from this run.

Steps
-----

1. A fresh clone of commit 6d7032f with an empty build folder ran
   ``make signoff SIGNOFF_ARGS=--record`` from 11:30. Synthesis, the layout,
   the views and the own checks ran as in the table below. The row check
   failed because it handed the DRC deck a relative report path, which the
   deck resolved from its own folder; the check reported the missing report
   as a failure.
2. With that fixed (commit 176092a), ``make signoff SIGNOFF_ARGS=--record``
   ran again on the same build at 12:05. Every stage was up to date by the
   content of its inputs and rebuilt nothing, and all own checks passed. The
   sign-off then failed in ``crossings``: with ``scan_en`` now timed in the
   shift mode, the reset pins reach their synchronizers in that mode too, and
   no crossing entry named them. The run was stopped there.
3. With the shift mode's reset crossings listed (commit 8990584),
   ``signoff run signoff/kunene_rti.toml --record`` on the same build gave
   SIGNOFF PASS (12:26 to 13:01), 28 checks passed. Its figures are in
   ``runs/signoff.csv`` (commit 6fb733b).
4. The clone, moved beside the locked limits and updated to commit 6fb733b,
   ran ``signoff run signoff/kunene_rti.toml --release`` on the same build:
   SIGNOFF PASS from 13:04 to 13:37, 30 checks passed:
   the 28 of the recording run and ``lock`` (2 of 2, the locked limits equal)
   and ``record`` (17 of 17 figures within 2% of ``runs/signoff.csv``).
   frozen, antenna, levels and faults were not applicable, and its figures
   equal the recording run's.

A second build of the same scripts in another folder gave byte-identical
synthesis, placement and final DEF files and hand-off views, so the flow
repeats exactly with its pinned thread counts, and the committed views equal
the fresh build (``rebuilt``, 10 of 10).

Stage times
-----------

.. list-table:: ``make signoff`` from an empty build folder, 8 threads
   :header-rows: 1

   * - Stage
     - Seconds
     - Stage
     - Seconds
   * - synthesis
     - 17
     - clock trees and scan reorder
     - 344
   * - floorplan, pins, grid, M7 reservation, scan swap
     - 8
     - routing
     - 132
   * - placement
     - 21
     - hold ECO (nothing to repair)
     - 8
   * - scan stitch
     - 2
     - fill, GDS, extraction
     - 128
   * - views and hand-off constraints
     - 78
     - own checks
     - 696 (scan shift simulation 413)
   * - sign-off with ``--record``
     - 2,092
     - sign-off with ``--release``
     - 1,954

The flow's own timing at the end: setup +38.7 ps SS and +278.9 ps FF, hold
+25.5 ps SS and +6.4 ps FF. The ECO found no hold slack under its 1 ps
margin.

Verdicts
--------

.. list-table:: Sign-off with ``--record``, commit 8990584
   :header-rows: 1

   * - Check
     - Verdict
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
   * - lock
     - N/A: the clone stood outside the workspace, so no locked copy was
       compared; the release check compared it
   * - frozen, antenna, levels, faults, record
     - N/A: nothing frozen, no antenna rules in the kit, one level, no
       listed fault, a recording run

Own checks of the same build, all passed and each failing on its bad case:
floorplan (outline, 52.07% at the floorplan, 53.75% routed without fill,
8 chains with all 11,247 flops), clock (insertion 246.7 ps at SS, SRAM lead
67.5 to 101.7 ps at SS and 37.7 to 58.0 ps at FF), SLVT share 7.0%, stream
pins and reserved M7 tracks (418 pairs, none of 1,197 tracks used), scan shift
through all 8 chains, four-state reset, abstract (1,493 pins, 1,197 reserved
tracks open), Liberty views (worst 6.8 ps, at ``scan_in[5]``), hand-off
constraints (worst 0.001 ps), row of four (``runs/row_of_four.rst``).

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
     - +39.1
     - +26.6
   * - ``func``
     - TT
     - +239.7
     - +15.0
   * - ``func``
     - FF
     - +294.6
     - +6.9
   * - ``shift``
     - SS
     - +643.7
     - +26.6
   * - ``shift``
     - TT
     - +754.6
     - +15.0
   * - ``shift``
     - FF
     - +813.7
     - +6.9

.. list-table:: Other figures of the sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - core_clk mean arrival
     - 246.8 ps SS, 180.7 ps TT, 143.2 ps FF
   * - Port registers from the mean, core_clk
     - at most 20.4 ps at SS (limit 50 ps)
   * - Clock skew, clock slew at TT
     - 37.5 ps, 24.2 ps
   * - Power at TT, workload
     - 75.10 mW, 42.0 mW of it in the macros (estimate), 6.53 mW clock,
       1.13 mW leakage
   * - Static IR drop
     - VDD 1.19% (8.36 mV), VSS 0.75% (5.26 mV)
   * - DRC
     - 0 violations on 74 of 368 windows; 35,462 markers in the 11 rules that
       stock blocks break, not judged
   * - LVS
     - 7 of 7 items; metal traced to the cells' pins, no device extraction
   * - Cells
     - 49,747 synthesized, 53,705 at placement, 56,261 routed (logic cells,
       without taps and fill), 11,247 registers
   * - Area
     - die 35,494 um2, core 34,227 um2, cells 8,499.7 um2, 54.03% of the core
       with macros
   * - Mutants
     - 30 of 30 caught in all modules, 19 of 20 in control logic; survivor
       104, settled by ``make mutant-104`` (see the README)
   * - Bench
     - 5.00 cycles per test on the workload, 4.98 with one test per node
       result; lines and branches 100%
