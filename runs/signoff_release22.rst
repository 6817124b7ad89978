Release 2.2 run
===============

Release 2.2 keeps at least 6 ps of hold inside the block in every mode and
corner at both grades, so that the copies keep their hold when the GPU times
a row of four flat. It changes nothing else: the RTL, the function and
``ID`` 0x4B520101, every cycle at the ports, the outline, every pin, the
macros and their clock gates, the M7 reservation, the power grid, the spare
clusters and the scan chains are those of release 2.1. Only the hold repairs
of the flow changed (commit dfc1855), and the layout was rebuilt from them.

The figures below come from the recording runs on the working build of the
layout of commit dfc1855 and from the own checks of a fresh clone of commit
fcffb3e, whose routed DEF and hand-off views equal that build's. The hand-off
views were committed at 3861e26.

Steps
-----

#. The padding was traced first, on release 2.1's routed layout and on the
   intermediate layout of release 2.1 where the ECO had added 822 cells. Each
   repair was tried and taken back in one session (table below). The
   repair's default also pads every endpoint that meets the margin
   narrowly, and an option of the router keeps it to the endpoints under
   the margin. The router hook ``repair_hold_misses`` (``tools/``) holds
   that option.
#. Both repairs now aim at the settings' hold margin of 7 ps, the
   specification's 6 ps and the largest gap seen between the flow and
   sign-off (0.9 ps). The ECO fires on the same figure and times TT as
   well. The own clock check's floor on the macro clock lead rose from 35
   to 36 ps (below).
#. The first layout from these repairs met every target, so it is the
   release layout. Every own check passed on it and failed on its bad case,
   ``own-row-timing`` included.
#. Recording runs of both configurations, and a fresh clone of fcffb3e
   (``make finish views signoff-own sweep sweep-ci mutant-draws``).

.. list-table:: Hold repair at the same margin, with and without restricting it to the misses
   :header-rows: 1

   * - Layout
     - Margin
     - Endpoints under it
     - Cells, default
     - Cells, misses only
     - Worst hold at FF after, default and misses only
   * - Intermediate release 2.1 layout, extracted
     - 1 ps
     - 2
     - 822
     - 2
     - +6.0 and +2.5 ps
   * - Release 2.1, extracted
     - 7 ps
     - 17
     - 829
     - 15
     - +9.2 and +7.1 ps
   * - Release 2.1, extracted
     - 8 ps
     - 42
     -
     - 45
     - +8.1 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Hold at FF, SS and TT, both modes
     - +3.1, +22.3, +11.5 ps
     - +7.1, +21.7, +12.1 ps
   * - ``hold_slack_ns`` (goal at least 0.006)
     - 0.003127
     - 0.00706 at both grades
   * - Setup at SS, 0.909 and 1.0 ns
     - +33.0 and +96.3 ps
     - +32.8 and +123.1 ps
   * - Power at TT on the workload, 0.909 and 1.0 ns
     - 56.77 and 51.75 mW
     - 56.75 and 51.74 mW
   * - Hold cells
     - 799
     - 613
   * - Cells routed, SLVT share
     - 57,311, 11.3%
     - 57,125, 11.3% (6,483 cells)
   * - Utilization, routed
     - 54.82%
     - 54.78%
   * - Static drop, ``VDD`` at 0.909 ns
     - 0.58%
     - 0.58%
   * - ``core_clk`` insertion at SS
     - 286.1 ps
     - 287.5 ps

Both configurations gave SIGNOFF PASS with 29 checks passed (frozen,
antenna, levels, faults and record not applicable). From the recording runs'
reports:

.. code-block:: text

   hold/func/FF pass 0.00706 ns (at least 0), lane1.u_lane1.hold[16][4]$_DFFE_PP_/QN to lane1.u_lane1.hold[1][1]$_DFFE_PP_/SI
   setup/func/SS pass 0.032849 ns (at least 0), u_lane0.g_add[2].u_add.s1_steps[3]$_DFF_P_/QN to u_lane0.g_add[2].u_add.s2_sum[27]$_DFF_P_/D
   hold_slack_ns pass 0.00706 (at least 0.006)
   power_mw pass 56.751 (at most 76)
   SIGNOFF PASS kunene_rti_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
   setup/func/SS pass 0.12305 ns (at least 0), core_id[5] to u_dispatcher.current_slot[0]$_DFFE_PP_/D
   SIGNOFF PASS kunene_rti: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst hold at FF in sign-off is a core scan hop in lane 1
(``hold[16][4]`` to the scan input of ``hold[1][1]``, +7.1 ps), and the worst
setup at SS the same lane 0 adder as in release 2.1 (``s1_steps[3]`` to
``s2_sum[27]``, +32.8 ps).

Hold in the flow and in sign-off
--------------------------------

.. list-table:: Worst hold, flow's ECO report against sign-off at 0.909 ns
   :header-rows: 1

   * - Corner
     - Flow
     - Sign-off
     - Gap
   * - SS
     - +22.1 ps
     - +21.7 ps
     - 0.4 ps
   * - TT
     - +12.1 ps
     - +12.1 ps
     - 0.0 ps
   * - FF
     - +7.1 ps
     - +7.1 ps
     - 0.0 ps

The flow reads at most 0.4 ps above sign-off on this layout, under the 1 ps
that the margin keeps for it. Hold does not depend on the grade, and the
shift mode gives the functional mode's figures.

Hold cells
----------

``make runs-hold`` on the release layout, with sign-off's parasitics and
power of the 1,100 MHz recording run. Release 2.1's column is the same
script on its build (``runs/hold_cells.rst``). Release 1.0's ECO had added
1,884.

.. list-table:: Hold cells by class
   :header-rows: 1

   * - Class
     - Release 2.1 cells (endpoints)
     - Release 2.2 cells (endpoints)
     - Cells per endpoint, mean and largest
     - Worst hold at FF
   * - Fabric scan hops
     - 139 (70)
     - 130 (65)
     - 2.00, 3
     - +7.4 ps
   * - Core scan hops
     - 186 (171)
     - 181 (165)
     - 1.10, 2
     - +7.8 ps
   * - Stream inputs
     - 42 (42)
     - 7 (7)
     - 1.00, 1
     - +16.5 ps
   * - Launch inputs
     - 1 (1)
     - 1 (4)
     - 1.00, 1
     - +22.6 ps
   * - Other ports
     - 78 (303)
     - 73 (45)
     - 3.73, 8
     - +7.2 ps
   * - Synchronizers
     - 9 (9)
     - 9 (8)
     - 2.12, 3
     - +7.3 ps
   * - Other
     - 344 (377)
     - 212 (213)
     - 1.40, 7
     - +7.2 ps
   * - Macro inputs, stream stage pairs
     - 0
     - 0
     -
     -
   * - All
     - 799 (963)
     - 613 (496)
     - 1.62, 9
     - +7.2 ps

By stage, the clock step added 3 cells, the global-route repair 591 (9 of
them inside its setup repair) and the ECO 19, for 18 endpoints that had
fallen under 7 ps in detailed routing. The 613 cells take 48.6 um2 and
16.0 uW at 0.909 ns.

.. list-table:: Hold cells by unit of their endpoints
   :header-rows: 1

   * - Unit
     - Release 2.1 cells (endpoints)
     - Release 2.2 cells (endpoints)
     - Worst hold at FF, 2.2
   * - ``u_axi_regs``
     - 261 (157)
     - 260 (155)
     - +7.2 ps
   * - ``u_recip_unit``
     - 146 (147)
     - 121 (119)
     - +12.7 ps
   * - ``u_dispatcher``
     - 62 (65)
     - 47 (45)
     - +12.1 ps
   * - ``u_hit_update``
     - 55 (50)
     - 38 (34)
     - +9.8 ps
   * - ``lane1.u_lane1``
     - 40 (40)
     - 34 (33)
     - +16.7 ps
   * - ``u_tri_staging``
     - 93 (100)
     - 29 (31)
     - +11.3 ps
   * - ``u_stream_pipe``
     - 60 (60)
     - 17 (17)
     - +14.9 ps
   * - ``u_compactor``
     - 21 (22)
     - 16 (15)
     - +15.5 ps
   * - ``u_lane0``
     - 19 (26)
     - 16 (13)
     - +7.8 ps
   * - ``u_drain``
     - 15 (272)
     - 9 (8)
     - +12.0 ps
   * - the other units and the output ports
     - 27 (24)
     - 26 (26)
     - +7.3 ps

Every path through a hold cell keeps at least +231.6 ps of setup at SS at
0.909 ns (+277.1 ps at 1.0 ns, lower bounds above 200 ps), so no hold cell
sits on a path that limits the clock. Release 2.1 had 8 cells on
``result_ready`` at +41.7 ps, which this layout does not need.

The classes take their margin as follows.

* Fabric scan hops are about 40 ps short with no cell, because of the 60 ps
  hold uncertainty on ``s_axi_aclk``, so each takes delay cells that the
  repair sizes for it, two on average. The chains were not reordered:
  chain 7's tree is small, and a new order moves every hop of the chain.
* Core scan hops under 7 ps take a delay cell each, 1.10 on average. Chain
  order and hop wire were not changed, for the same reason, and the cells
  cost 13.9 um2.
* Seven stream inputs, six of them from the ECO, take one ``HB1xp67`` each
  between the port buffer and the stage register. All seven stand at x
  37.2 to 39.2 um, inside the west strip (37.0 to 47.0 um), and their paths
  keep +236.2 to +245.9 ps of setup at SS at 0.909 ns against the input
  budget of half a period. The trunk bound of 24 ps was kept, because a
  single cell at the seven inputs costs far less than the 3.6 ps of SS lead
  that 1.2 ps more at FF would need on all 418.
* The macro inputs needed no cell. The worst keeps +28.9 ps at FF (below).

Macro inputs and the clock lead floor
-------------------------------------

The hold slack of a macro input at FF follows its pin's lead over the
registers. On release 2.1's layout the worst input (write data of triangle
bank 1) kept 28.1 ps less slack than its pin's lead, so the own clock check's
floor rose from 35 to 36 ps, which leaves such an input the 7 ps margin. On
the release 2.2 layout:

.. list-table:: Worst macro input hold at FF against the pin's lead
   :header-rows: 1

   * - Macro
     - Lead at FF
     - Worst input hold
     - Lead less hold
   * - ``u_tri_staging.u_tri_bank1``
     - 55.1 ps
     - +28.9 ps
     - 26.2 ps
   * - ``u_ray_store.u_ray_bank0``
     - 51.3 ps
     - +30.1 ps
     - 21.2 ps
   * - ``u_tri_staging.u_tri_bank0``
     - 51.9 ps
     - +35.6 ps
     - 16.3 ps
   * - ``u_hit_update.u_hit_bank0``
     - 40.3 ps
     - +37.5 ps
     - 2.8 ps
   * - the other six macros
     - 42.0 to 62.3 ps
     - +58.5 to +105.9 ps
     - under 4 ps

The leads are 40.3 to 62.3 ps at FF and 68.9 to 106.2 ps at SS, inside the
window of 36 ps at FF and 120 ps at SS. The lead-less-hold figures come from
a probe on the flow's extraction with the flow's constraints, not from a
committed check.

Row of four
-----------

``make own-row-timing`` passed (``runs/row_timing.rst``). Hold inside every
copy is +7.06 ps at FF, +11.89 ps at TT and +21.99 ps at SS in both modes,
at most 0.19 ps under the block alone, because common-path pessimism
removal takes each copy's own clock branch off every path inside it. The
worst seam keeps +50.8 ps of hold at FF and +528.6 ps of setup at SS at
0.909 ns with 10 ps of declared spread between neighbours, 10 to 21 ps less
than own-seam's figures on the views. The check fails on its bad case and on
release 2.1's layout.

Power
-----

Each configuration takes its activity from its own workload run. The power
is 56.75 mW at 0.909 ns and 51.74 mW at 1.0 ns (release 2.1: 56.77 and
51.75 mW), within the 76.0 mW goal at 1,100 MHz, and the energy per test
stays at 258 and 259 pJ. Leakage is 1.15 mW.

.. list-table:: Power by group at TT on the workload (``make power-split``), mW
   :header-rows: 1

   * - Group
     - 2.1, 0.909 ns
     - 2.2, 0.909 ns
     - 2.1, 1.0 ns
     - 2.2, 1.0 ns
   * - Clock
     - 7.425
     - 7.424
     - 6.760
     - 6.759
   * - Sequential
     - 18.928
     - 18.930
     - 17.230
     - 17.232
   * - Combinational
     - 11.888
     - 11.872
     - 10.825
     - 10.810
   * - Macros (views and fixed)
     - 18.525
     - 18.525
     - 16.937
     - 16.937
   * - Total
     - 56.767
     - 56.751
     - 51.753
     - 51.738

The combinational group lost 0.016 mW with the 186 fewer hold cells, whose
power fell from 35.1 to 16.0 uW. The worst setup at 1.0 ns moved from
``result_ready`` into ``u_drain`` (+96.3 ps in release 2.1, through eight
hold cells) to ``core_id[5]`` into the dispatcher (+123.1 ps), because the
hold cells on ``result_ready`` are gone.

What was not done
-----------------

* The scan chains were not reordered for the hop wire, and every hop under
  the margin took delay cells.
* The seam's gap between the views and flat timing (10 to 21 ps) was traced
  only in part.
* The lead-less-hold relation of the macro inputs was probed, not made a
  check. ``own-clock`` holds the lead and sign-off the hold.
* Unchanged from release 2.1: no register clock gates, typical-only SRAM
  views, one RC set, LVS without devices, DRC on 74 of 368 windows, spare
  flops off the chains, the sweep on the RTL only.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on the fresh clone, updated to
699af99 (views and records) on the build of its first phase, ran from 21:38
to 23:07 and ended with exit 0. Every own check passed and failed on each of
its bad cases, ``own-row-timing`` and its bad case included. ``make sweep``
passed 720 runs, ``make sweep-ci`` passed with every bench fault case failing
on its own error line and the bad input rejected, and the mutant draws met
both bars with the survivors of release 2.1 (100 with seed 2; 11, 93, 94,
101 and 110 with seed 3). Then:

.. code-block:: text

   PASS  goals        4 of 4 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS kunene_rti_1100: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kunene_rti: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found every figure equal to the recording runs'. Commits
after 699af99 add documents only.
