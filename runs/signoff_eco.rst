Hold ECO and the recorded sign-off
==================================

Run: ``make finish views signoff-own`` on commit 8ac8dc6 in the build folder
of ``signoff_first``, which restarted at the ECO stage because only
``flow/eco.tcl`` had changed, then ``signoff run signoff/kunene_rti.toml
--record``. The ECO, finish and views took about 6 minutes and the sign-off
34 minutes. A trial build of the same flow files from an empty folder gave the
same ECO figures, so the stages before it repeat exactly with pinned threads.

The first whole sign-off had left +3.9 ps of hold at FF, on the input path
from ``tri_in_data[329]`` to its stream register. Flat timing at the top reads
hold inside a block 4 to 6 ps worse than the block alone, so the ECO stage now
repairs every hold slack under 8 ps to 10 ps on the routed database. Its
repair added 1,884 hold cells, left 2,009 cells changed and 4,009 nets to route
again, and detailed routing ended with no violation.

.. list-table:: Before and after the ECO (ps, the flow's own timing)
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Hold cells added
   * - routed, extracted
     - +35.9
     - +12.3
     - +276.6
     - +4.4
     - 4,264 before
   * - ECO and finish
     - +35.9
     - +31.1
     - +277.1
     - +10.1
     - 1,884

.. list-table:: Sign-off slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +43.8
     - +30.7
   * - ``func``
     - TT
     - +249.0
     - +17.4
   * - ``func``
     - FF
     - +317.8
     - +9.6
   * - ``shift``
     - SS
     - +638.3
     - +30.7
   * - ``shift``
     - TT
     - +750.3
     - +17.4
   * - ``shift``
     - FF
     - +810.0
     - +9.6

The worst hold at FF is now the fabric reset synchronizer's second stage, and
the worst setup at SS is inside a lane's adder. Hold cells total 6,148,
about half as many again as the 4,000 that the area plan keeps, and the
layout still has 54.9% of the core in cells without fill.

.. code-block:: text

   check_floorplan: info  utilization  54.93% in this layout, cells 8903.7 um2 without fill
   check_floorplan: pass  scan chains  8 chains from scan_in to scan_out, 11247 of 11247 scan flops on them
   check_clock: core_clk insertion 233.7 ps at SS, limit 350 ps
   check_clock: 10 SRAM clock pins, lead limits 25 to 50 ps   (37.8 to 44.9 ps)
   check_vt: 60788 logic cells, LVT 55130, SLVT 5656, RVT 2
   check_vt: SLVT share 9.3%, limit 35%
   scan_shift_sim: PASS   (8 chains, 0 mismatches)
   check_x_reset: 0 unknown and 0 wrong values
   finish: 0 rule violations, 0 antenna violations

Sign-off excerpt:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: cell_area_um2=8903.7 wire_length_um=5.8157e+05 power_mw=76.083
            setup_slack_ns=0.043793 hold_slack_ns=0.009616
            clock_latency_ns=0.2317 clock_skew_ns=0.0377 ir_drop_pct=1.19
   SIGNOFF PASS kunene_rti: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Every other check passed as in ``signoff_first``. The DRC deck found no
violation in its 74 windows, and its 36,203 markers in rules that stock blocks
break too were not judged. Because the recording run compares nothing,
``record`` was not applicable here. A second whole run on commit bf7881a,
on the same build and without ``--record``, compared its figures with
``runs/signoff.csv`` and ended in SIGNOFF PASS with 29 checks passed
(``record`` 17 of 17 items) in 29 minutes.

Before and after, as the sign-off reports them:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_first
     - signoff_eco
   * - Hold slack, FF (ps)
     - +3.9
     - +9.6
   * - Setup slack, SS (ps)
     - +43.8
     - +43.8
   * - Cell area (um2)
     - 8,763
     - 8,904
   * - Power at TT (mW)
     - 75.95
     - 76.08
