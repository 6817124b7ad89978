Release 2.0 run
===============

Release 2.0 is the 1,100 MHz grade: the sources with release 1.2's function,
retimed for a core period of 0.909 ns (``timing_1100.rst``), on a new layout
in release 1.1's outline, pins, macro places, power grid and M7 reservation.
One layout is signed off twice, by ``signoff/kunene_rti_1100.toml`` at
0.909 ns and by ``signoff/kunene_rti.toml`` at 1.0 ns. Every figure of the
README comes from this run. ``layout.png`` is the routed layout as the flow
draws it.

Steps
-----

1. On a working build of commit ceca260, ``signoff run
   signoff/kunene_rti_1100.toml --record`` (06:42 to 07:13) and ``signoff run
   signoff/kunene_rti.toml --record`` (07:14 to 07:51) each gave SIGNOFF
   PASS, 29 checks passed, with frozen, antenna, levels, faults and record
   not applicable. Their 36 figures went into ``signoff.csv`` (commit
   7f0e9ee), and release 1.2's rows left it with its configuration.
2. A fresh clone of commit ceca260 with an empty build folder ran ``make
   finish views signoff-own sweep sweep-ci mutant-draws`` (06:43 to 07:35,
   exit 0). Its synthesized netlist, routed DEF, layout picture and every
   hand-off view came out byte for byte equal to the working build's.
3. The clone, updated to commit 7f0e9ee (records and documents only), ran
   ``make signoff SIGNOFF_ARGS=--release`` on the same build from 07:51. No
   stage was out of date. The own checks ran again, passed, and failed on
   every bad case; ``make sweep`` passed 720 runs at 60 points; ``make
   sweep-ci`` passed, with the nine bench fault cases failing on their own
   error lines, both bad inputs of that check rejected, and the bad case
   ``snapshot_ack_pulse`` passing at the design's clocks and failing 60 of
   144 runs of the grid; ``make mutant-draws`` passed. Then
   ``signoff/kunene_rti_1100.toml`` gave SIGNOFF PASS (08:21 to 08:56), 30
   checks passed, and ``signoff/kunene_rti.toml`` gave SIGNOFF PASS
   (08:56 to 09:20), 30 checks passed. Frozen, antenna, levels and faults
   were not applicable in both. The make run ended with exit 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kunene_rti_1100`` (0.909 ns)
     - ``kunene_rti`` (1.0 ns)
   * - Verdict, release bars
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - ``record``, ``rebuilt``, ``lock``
     - 20 of 20, 13 of 13, 3 of 3
     - 20 of 20, 13 of 13, 3 of 3
   * - Setup SS, TT, FF
     - +26.0, +199.8, +260.4 ps
     - +117.0, +254.4, +315.0 ps
   * - Hold SS, TT, FF
     - +24.9, +14.3, +5.7 ps
     - +24.9, +14.3, +5.7 ps
   * - Shift setup SS, hold FF
     - +671.8, +5.7 ps
     - +671.8, +5.7 ps
   * - Insertion delay at SS (mean arrival)
     - 258.0 ps
     - 258.0 ps
   * - Port registers from the mean, worst corner
     - 17.5 ps (limit 45.5)
     - 17.5 ps (limit 50)
   * - Power at TT, workload
     - 83.59 mW
     - 76.16 mW
   * - Static drop, ``VDD`` and ``VSS``
     - 1.31% and 0.82%
     - 1.19% and 0.75%
   * - Workload, sparse run (cycles per test)
     - 5.00, 5.00
     - 5.00, 4.98
   * - ``idle`` run: set and clear edge, hit's extra cycles
     - 4, 4, 10
     - 4, 4, 10
   * - Crossings
     - 138, every one listed
     - 138
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
   * - Default mutant draw, all and control
     - 29 of 30, 19 of 20 (survivors 28 and 104)
     - the same
   * - RTL against the netlist
     - 462 of 36,754 compare points on 20,000 random cycles, the rest
       proved
     - the same
   * - DRC, LVS
     - 0 violations (74 of 368 windows), 7 of 7
     - the same
   * - Cells counted by sign-off, die
     - 50,794 of 104,000; 35,494 um2 (at most 35,500)
     - the same

The record's figures of each configuration equal those of its recording
run on the working build, apart from the run time of the RTL simulation.

Power and energy
----------------

Each configuration takes its activity from its own workload run, at its own
core period, and its IR analysis counts its own macro power (2.2 and 1.1 mW
per macro at 1,100 MHz, 2.0 and 1.0 mW at 1,000 MHz). The energy of a test is
the power at TT on the workload times 5.0 cycles a test times the period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (1.0 ns)
     - Release 2.0 at 1.0 ns
     - Release 2.0 at 0.909 ns
   * - Power at TT, workload
     - 76.27 mW
     - 76.16 mW
     - 83.59 mW
   * - Leakage at TT
     - 1.14 mW
     - 1.15 mW
     - 1.15 mW
   * - Energy per test
     - 381 pJ
     - 381 pJ
     - 380 pJ
   * - SLVT share of the logic cells
     - 7.7%
     - 9.3%
     - 9.3%
   * - Static drop, ``VDD``
     - 1.19% (8.36 mV)
     - 1.19% (8.36 mV)
     - 1.31% (9.17 mV)
   * - Static drop, ``VSS``
     - 0.75% (5.26 mV)
     - 0.75% (5.26 mV)
     - 0.82% (5.77 mV)

The block's power rises with the clock by 9.8%, its energy per test stays
where release 1.1 had it, and leakage did not rise with the SLVT share,
which the retimed RTL kept at 9.3% of the cells. At 1,100 MHz the worst
drop on each rail rises by the macros' 10% more power, and it stays under
the 2% limit at both grades.

Hold cells by class
-------------------

``make runs-hold`` on the working build, with the power of the 1,100 MHz
sign-off (``build/hold/hold_cells.rpt``):

.. code-block:: text

   class                    cts   route     eco  finish   total   area um2   power uW   hold SS   hold FF
   macro inputs               0       0       0       0       0       0.00       0.00         -         -
   scan hops                  2     289      75       0     366      26.30      10.21     +36.5      +7.3
   synchronizers              0       7       1       0       8       0.63       0.09     +73.6      +6.6
   ports                      9     496      43       0     548      40.46     106.57     +50.9      +8.2
   stream stage pairs         0       0       0       0       0       0.00       0.00         -         -
   other                      0     126      60       0     186      12.52       1.80     +52.1      +5.7
   all                       11     918     179       0    1108      79.91     118.68     +36.5      +5.7

Release 1.1 had 836 hold cells (378 on scan hops, 228 on ports, 223 other).
The port class grew most: 357 cells on ``tri_in_data`` against 103, and 69 on
``node_in_data`` against 46. The stream input stage's trunk now clocks its
latest register 3.5 ps before the mean at FF, against 8.0 ps in release 1.1,
so each stream input needs that much more delay behind its delay-cell port
buffer. SLVT on the data paths did not move the hold of the other classes
much: the worst hold at FF stayed between +5.7 and +8.2 ps in every class.

Own checks
----------

Every own check passed on the release build and failed on each of its bad
cases. At 1.0 ns the figures that depend on the period are given beside.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``own-clock``
     - insertion 257.9 ps at SS; SRAM clock lead 70.5 to 108.3 ps at SS and
       39.9 to 59.8 ps at FF (limits 120 ps and 35 ps)
   * - ``own-seam``
     - setup +529.7 ps at SS at 0.909 ns (+620.7 ps at 1.0 ns), hold +84.8 ps
       at FF; each side at most 197.4 ps of its 454.5 ps
   * - ``own-liberty``
     - 5,736 arcs at each corner and table point, largest difference 5.0 ps,
       at 0.909 and at 1.0 ns
   * - ``own-handoff-sdc``
     - each grade's functional constraints and the shift constraints at SS,
       TT and FF, largest difference 0.001 ps
   * - ``own-stream-load``
     - 17 sources agree on 13 fF; largest stream input 11.2 fF (FF view)
   * - ``own-vt``
     - 9.3% SLVT (5,372 of 57,666 cells)
   * - ``own-floorplan``, ``own-pins``, ``own-abstract``, ``own-row``
     - pass; 418 of 418 stream pin pairs at each seam of four copies, none
       of 4,788 reserved M7 tracks used
   * - ``own-scan``, ``own-x-reset``
     - 11,383 flops shift through 8 chains (1,614 or 1,615 on each core
       chain, 80 on chain 7, the idle flag's three flops among them); 0
       unknown control outputs after reset

Testbench, sweep and mutants
----------------------------

The bench runs of both sign-offs passed 16 of 16 (the twelve runs and
their figures), and both netlists 24 of 24. ``make sweep`` ran every run at
60 points and all 720 passed. The mutant draws:

.. list-table::
   :header-rows: 1

   * - Draw
     - All mutants
     - Control mutants
     - Survivors
   * - default, both configurations
     - 29 of 30
     - 19 of 20
     - 28 (adder shift clamp), 104 (lane 0 start in ``axis_x``)
   * - seed 2, both configurations
     - 30 of 30
     - 19 of 20
     - 100 (dispatcher issue in ``ray_rd_id``)
   * - seed 3, both configurations
     - 29 of 30
     - 16 of 20
     - 11 (queue lane count), 93 (lane 1 start in ``axis_y``), 94 and 110
       (dispatcher lookahead), 101 (pop of an empty queue)

The bars are 85% of all mutants and 70% of the control mutants. The
retimed logic brought in 28, 11, 94, 101 and 110. ``make check-fp-units``
catches 28 and ``make check-control-units`` catches 11, 94, 101 and 110,
each shown on a sed copy of the mutant; 101 cannot happen inside the block,
since the compactor pops only a valid head. ``make mutant-104`` proves 104
on a view of lane 0; 93 is of the same kind and was not proved. 100 was
reasoned equivalent in ``bench_ratios.rst``.

What was not checked
--------------------

* Release 1.0, 1.1 and 1.2 were not rebuilt for this release. Their
  layouts last rebuilt byte for byte on commit 13f0efc.
* The clock sweep ran on the RTL only, as before.
* The unit benches of the FP pipes and of the queue and dispatcher run in
  CI, outside sign-off, whose mutant check runs only the block's bench.
