Release 2.1 run
===============

Release 2.1 brings the power of the 1,100 MHz grade back under that of the
1,000 MHz part. Each SRAM and each register file port takes its clock
through a clock gate in its wrapper, enabled by its own access, and the
clock step hangs each gate on the tree beside its macro pin. The function,
``ID``, the ports, every cycle at them and every pin place are release
2.0's, and one layout in the same footprint is signed off at 0.909 ns by
``signoff/kunene_rti_1100.toml`` and at 1.0 ns by ``signoff/kunene_rti.toml``.
The figures below come from the recording runs on the working build of the
layout of commit dd1bcd9 and from the own checks of a fresh clone of commit
9425780, whose layout equals that build. The release run is left for the
last section. ``layout.png`` is the routed layout as the flow draws it.

Steps
-----

1. The first layout, built by the flow of commit 48fd699, hung the ten
   gates on the tree. A partial sign-off of the 1,100 MHz configuration
   (equivalence, power, timing, clocks and electrical checks) failed the
   ``electrical`` check on one port, and its power came out at 55.91 mW.
2. Commit 8871050 buffers bare inputs again after setup repair in the clock
   step. The layout of commit ecbf67a, with its views in e75ec2d, then gave
   SIGNOFF PASS at both grades in recording runs (figures in commit
   afed801). A release run of afed801 was started and stopped when its
   north and south pins were found off release 2.0's places (DR-53), so no
   release run of that layout exists.
3. Commit e03360f places the north and south pins from release 2.0's
   table. Its layout failed ``own-floorplan`` on one stream stage register.
4. Commit fffd169 holds the stream stage registers still through repair.
   Its layout failed ``own-clock`` on one macro clock lead in a fresh
   clone, and its recording runs were stopped.
5. Commit dd1bcd9 aims the macro clock leads 5 ps higher. The working build
   was rebuilt from the clock step, and ``make views update-views`` wrote
   the hand-off views that commit 9425780 holds. The flow's own timing at
   finish gave setup +32.8 ps at SS and hold +3.1 ps at FF.
6. On that build, ``signoff run signoff/kunene_rti_1100.toml --record`` gave
   SIGNOFF PASS with 29 checks passed (``rebuilt`` 13 of 13, ``goals`` 3 of
   3 with ``power_mw`` among them), and frozen, antenna, levels, faults and
   record not applicable. ``signoff run signoff/kunene_rti.toml --record``
   then gave SIGNOFF PASS with 29 checks passed (``goals`` 2 of 2) and the
   same checks not applicable. Both wrote their figures to ``signoff.csv``
   (commit 14ed343).
7. A fresh clone of commit 9425780 with an empty build folder ran ``make
   finish views signoff-own sweep sweep-ci mutant-draws`` with exit 0. Its
   synthesized and final netlists, routed DEF, layout picture, abstract,
   Liberty views and constraints equal the working build's byte for byte,
   and its GDS and SPEF differ only in their time stamps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kunene_rti_1100`` (0.909 ns)
     - ``kunene_rti`` (1.0 ns)
   * - Verdict, recording run
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``rebuilt``, ``lock``, ``goals``
     - 13 of 13, 3 of 3, 3 of 3
     - 13 of 13, 3 of 3, 2 of 2 (no power goal)
   * - Setup SS, TT, FF
     - +33.0, +191.8, +262.1 ps
     - +96.3, +246.4, +316.7 ps
   * - Hold SS, TT, FF
     - +22.3, +11.5, +3.1 ps
     - +22.3, +11.5, +3.1 ps
   * - Shift setup SS, hold FF
     - +643.9, +3.1 ps
     - +643.9, +3.1 ps
   * - Insertion delay at SS (mean arrival)
     - 286.1 ps
     - 286.1 ps
   * - Port registers from the mean, worst corner
     - 24.1 ps (limit 45.5)
     - 24.1 ps (limit 50)
   * - Power at TT, workload
     - 56.77 mW (goal at most 76.0)
     - 51.75 mW
   * - Static drop, ``VDD`` and ``VSS``
     - 0.58% and 0.52%
     - 0.52% and 0.48%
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
     - 476 of 36,764 compare points on 20,000 random cycles, the rest
       proved
     - the same
   * - DRC, LVS
     - 0 violations (74 of 368 windows), 7 of 7
     - the same
   * - Cells counted by sign-off, die
     - 50,660 of 104,000; 35,494 um2 (at most 35,500)
     - the same

The sign-off's worst paths at 0.909 ns:

.. code-block:: text

   setup/func/SS pass 0.03298 ns (at least 0), u_lane0.g_add[2].u_add.s1_steps[3]$_DFF_P_/QN to u_lane0.g_add[2].u_add.s2_sum[27]$_DFF_P_/D
   hold/func/SS pass 0.022291 ns (at least 0), lane1.u_lane1.index[0][23]$_DFFE_PP_/QN to u_lane0.index[0][0]$_DFFE_PP_/SI
   hold/func/FF pass 0.003127 ns (at least 0), u_axi_regs.read_word[5]$_DFFE_PP_/QN to u_axi_regs.read_word[6]$_DFFE_PP_/SI
   setup/func/TT pass 0.19183 ns (at least 0), result_ready to u_drain.out_data[4]$_DFFE_PP_/D

The worst setup path at SS runs through a lane 0 adder from ``s1_steps`` to
``s2_sum``, one of the classes of ``timing_1100.rst``. Release 2.0's worst
was an adder result into ``exit_hit`` at +26.0 ps. The worst hold path at FF
is a scan hop between two bits of the AXI read address register, the same
register as release 2.0's worst (a scan input of ``read_word[9]`` at
+5.7 ps), now with 2.6 ps less. At 1.0 ns the worst setup path is
``result_ready`` into ``u_drain.out_data[4]`` at +96.3 ps. It is a south
input, whose input delay is a share of the period and grows with it, and
it is also the worst at TT at 0.909 ns.

Power and energy
----------------

Each configuration takes its activity from its own workload run and counts
its own fixed macro power (2.2 and 1.1 mW per macro at 1,100 MHz, 2.0 and
1.0 mW at 1,000 MHz). The energy of a test is the power at TT on the
workload times 5.0 cycles a test times the period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (1.0 ns)
     - Release 2.0 at 1.0 ns
     - Release 2.0 at 0.909 ns
     - Release 2.1 at 1.0 ns
     - Release 2.1 at 0.909 ns
   * - Power at TT, workload
     - 76.27 mW
     - 76.16 mW
     - 83.59 mW
     - 51.75 mW
     - 56.77 mW
   * - Leakage at TT
     - 1.14 mW
     - 1.15 mW
     - 1.15 mW
     - 1.15 mW
     - 1.15 mW
   * - Energy per test
     - 381 pJ
     - 381 pJ
     - 380 pJ
     - 259 pJ
     - 258 pJ
   * - SLVT share of the logic cells
     - 7.7%
     - 9.3%
     - 9.3%
     - 11.3%
     - 11.3%
   * - Static drop, ``VDD``
     - 1.19% (8.36 mV)
     - 1.19% (8.36 mV)
     - 1.31% (9.17 mV)
     - 0.52% (3.67 mV)
     - 0.58% (4.03 mV)
   * - Static drop, ``VSS``
     - 0.75% (5.26 mV)
     - 0.75% (5.26 mV)
     - 0.82% (5.77 mV)
     - 0.48% (3.35 mV)
     - 0.52% (3.67 mV)

The 1,100 MHz grade now takes 19.5 mW less than release 1.1 at 1,000 MHz
and a third less energy per test, within the 76.0 mW goal of its limits,
which the ``goals`` check holds. The SLVT share rose to 11.3% (6,483 of
57,311 cells, ``own-vt``), and leakage stayed at 1.15 mW.

Power by group
~~~~~~~~~~~~~~

``make power-split`` on both sign-off folders (``scripts/power_split.py``,
``power_1100.rst``), every group equal to the report's, in mW:

=================  =============  =============  =============  =============
group              2.0, 0.909 ns  2.1, 0.909 ns  2.0, 1.0 ns    2.1, 1.0 ns
=================  =============  =============  =============  =============
clock              6.870          7.425          6.255          6.760
sequential         18.881         18.928         17.188         17.230
combinational      11.765         11.888         10.712         10.825
macro views        30.673         3.125          28.005         2.937
fixed macro power  15.400         15.400         14.000         14.000
total              83.589         56.767         76.160         51.753
=================  =============  =============  =============  =============

At 0.909 ns the macro views saved 27.548 mW and the block 26.822 mW. The
clock group grew by 0.555 mW. The split puts 7.400 mW of it in 555 tree
cells, against 6.693 mW in 401 cells in release 2.0, and the tree now takes
BUFx8 and BUFx12 cells (277 and 238) where release 2.0's took mostly
BUFx12 (312 of 361). No cause beyond the tree builder's choice of sizes was
traced. The register and combinational groups moved by 0.05 and 0.12 mW.

Power by macro
~~~~~~~~~~~~~~

The access rate is the duty of the macro's enable on the workload, as in
``power_1100.rst``. Behind its gate each clock pin now toggles in step with
it (ray bank 0: 0.109 toggles per ns against 2.198).

=========================  ====================  ==========  ==========  ==========  ==========
macro                      access rate           view, 2.0   view, 2.1   pins, 2.0   pins, 2.1
=========================  ====================  ==========  ==========  ==========  ==========
u_ray_store.u_ray_bank0    ce 4.96%              3.087       0.278       2.956       0.147
u_ray_store.u_ray_bank1    ce 5.11%              3.086       0.281       2.956       0.151
u_ray_store.u_ray_bank2    ce 4.96%              3.086       0.277       2.956       0.147
u_ray_store.u_ray_bank3    ce 5.36%              3.086       0.288       2.956       0.158
u_tri_staging.u_tri_bank0  ce 20.29%             3.146       0.796       2.956       0.600
u_tri_staging.u_tri_bank1  ce 20.29%             3.097       0.743       2.956       0.600
u_hit_update.u_hit_bank0   ren 1.89%, wen 1.50%  6.042       0.231       5.912       0.100
u_hit_update.u_hit_bank1   ren 1.89%, wen 1.50%  6.043       0.231       5.912       0.100
=========================  ====================  ==========  ==========  ==========  ==========

The ten clock pins fell from 29.560 to 2.003 mW, a saving of 27.557 mW,
against 27.538 mW that ``power_1100.rst`` predicted. All of it rests on the
macro views, which charge 1.345 pJ on every clock edge whether the macro is
enabled or not. A compiled SRAM that stops its own clock when it is not
enabled would have drawn less in release 2.0 and would show less of this
saving, so the power figures of both releases are estimates.

Static drop
~~~~~~~~~~~

The IR analysis takes each macro's power from the power check plus the
fixed macro power. In release 2.0 the worst drop sat at the hit banks
(``u_hit_update.u_hit_bank0`` on ``VDD``, 9.17 mV), which drew about 7 mW
each in about 280 um2. Gated, they draw 1.33 mW, and the worst drop of
both rails moves to the root buffer of the clock tree:

.. code-block:: text

   drop/VDD pass 0.57529 % (at most 2), 4.03 mV at clkbuf_0_core_clk (112.86, 74.79)
   drop/VSS pass 0.52486 % (at most 2), 3.67 mV at clkbuf_0_core_clk (112.86, 74.52)

At 1.0 ns the drop is 0.52% (3.67 mV) on ``VDD`` and 0.48% (3.35 mV) on
``VSS``, at the same places. Like the power, these drops rest on the macro
views.

Macro clock gates
-----------------

The clock step hung each macro's gates on the net and in the size that
brought its estimated lead nearest 50 ps at FF, and tried again in a second
pass the three macros whose lead had left the 45 to 55 ps window
(``build/cts/cts.log``). The own clock check then measured every pin on the
routed layout with the flow's extraction (``own-clock`` of the fresh
clone):

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Gate and buffer
     - Lead at SS
     - Lead at FF
     - Slew at TT
   * - ``u_ray_bank0`` ``clk``
     - ICGx1, BUFx4
     - 91.3 ps
     - 51.2 ps
     - 43.9 ps
   * - ``u_ray_bank1`` ``clk``
     - ICGx1, BUFx4
     - 97.6 ps
     - 54.7 ps
     - 43.2 ps
   * - ``u_ray_bank2`` ``clk``
     - ICGx5
     - 68.7 ps
     - 41.8 ps
     - 39.8 ps
   * - ``u_ray_bank3`` ``clk``
     - ICGx1, BUFx4f
     - 99.9 ps
     - 54.9 ps
     - 40.7 ps
   * - ``u_tri_bank0`` ``clk``
     - ICGx1, BUFx6f
     - 101.9 ps
     - 51.7 ps
     - 29.0 ps
   * - ``u_tri_bank1`` ``clk``
     - ICGx4
     - 104.6 ps
     - 55.1 ps
     - 43.6 ps
   * - ``u_hit_bank0`` ``rclk``, ``wclk``
     - ICGx5 each
     - 75.3, 75.3 ps
     - 40.5, 40.5 ps
     - 36.0, 35.9 ps
   * - ``u_hit_bank1`` ``rclk``, ``wclk``
     - ICGx1, BUFx4 each
     - 106.1, 106.3 ps
     - 62.1, 62.3 ps
     - 42.6, 42.4 ps

Every lead is at least 35 ps at FF and at most 120 ps at SS, and every slew
under the kit's 60 ps. ``wclk`` less ``rclk`` is -0.1 ps at SS and 0.0 ps at
FF in ``u_hit_bank0``, and -0.2 ps at both corners in ``u_hit_bank1``,
against the check's 5 ps. The insertion delay is 286.2 ps at SS in the same
check (257.9 ps in release 2.0), within the 350 ps limit. The check failed
on each of its bad cases: a ray bank gate given 150 ps from clock to gated
clock (``clock_gate_late``, lead -86.1 ps at FF), a 100 ps transition at a
staging bank pin (``clock_pin_slow_slew``) and a hit bank write gate 10 ps
behind its read gate (``clock_file_skew``, 9.9 ps of skew at SS).

The port trunks take six leaf and seven trunk sizes. The stream input
stage's latest register leads the mean by 11.5 ps at FF (3.5 ps in release
2.0) and the launch entries' by 12.5 ps (``build/cts/cts.log``), and
sign-off puts every one of the 2,116 port registers within 24.1 ps of the
mean at SS (limit 45.5 ps).

Enable paths into the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each enable is timed at its gate's own clock pin, which leads the registers.
The sign-off's timing at SS in the functional mode (``timing/func/SS/sta.tsv``
of each configuration) gives the worst setup slack at each gate's enable:

.. list-table::
   :header-rows: 1

   * - Gate
     - Worst path from
     - 0.909 ns
     - 1.0 ns
   * - ``u_ray_bank1.u_clock_gate``
     - ``u_ray_store.warp_state_q[4][1]``
     - +89.3 ps
     - +180.3 ps
   * - ``u_ray_bank3.u_clock_gate``
     - ``u_ray_store.warp_state_q[4][1]``
     - +106.5 ps
     - +197.5 ps
   * - ``u_ray_bank0.u_clock_gate``
     - ``u_ray_store.warp_state_q[4][1]``
     - +118.8 ps
     - +209.8 ps
   * - ``u_ray_bank2.u_clock_gate``
     - ``u_ray_store.warp_state_q[4][1]``
     - +121.1 ps
     - +212.1 ps
   * - ``u_hit_bank1.u_read_gate``
     - ``u_drain.read_ptr[2]``
     - +200.2 ps
     - +291.2 ps
   * - ``u_hit_bank0.u_read_gate``
     - ``u_drain.read_ptr[2]``
     - +287.3 ps
     - +378.3 ps
   * - ``u_tri_bank0.u_clock_gate``
     - ``u_tri_staging.bank_ce_q``
     - +425.9 ps
     - +516.9 ps
   * - ``u_tri_bank1.u_clock_gate``
     - ``u_tri_staging.bank_ce_q``
     - +436.1 ps
     - +527.1 ps
   * - ``u_hit_bank1.u_write_gate``
     - ``u_hit_update.cmp_id[0]``
     - +440.7 ps
     - +531.7 ps
   * - ``u_hit_bank0.u_write_gate``
     - ``u_hit_update.cmp_valid``
     - +464.6 ps
     - +555.6 ps

The ray banks' ``ce`` is the deepest, a decode of the warp state through
the launch entry's clear, and it keeps +89.3 ps at 0.909 ns. The lanes' own
gates take +111.8 ps (``lane1``) and +129.1 ps (``u_lane0``) at 0.909 ns.
Hold at the enables is +136.3 ps or more at FF. ``make runs-picture`` gives
the same ten slacks at 0.909 ns on the flow's extraction
(``build/picture/gate_enables_SS.tsv``), and its worst setup path at SS and
hold path at FF are the sign-off's.

Hold cells by class
-------------------

``make runs-hold`` on the working build, with the power of the 1,000 MHz
sign-off (``build/hold/hold_cells.rpt``):

.. code-block:: text

   class                    cts   route     eco  finish   total   area um2   power uW   hold SS   hold FF
   macro inputs               0       0       0       0       0       0.00       0.00         -         -
   scan hops                  1     324       0       0     325      25.30      10.08     +22.3      +5.6
   synchronizers              0       9       0       0       9       0.73       0.09     +71.7      +6.4
   ports                      2     119       0       0     121       9.32       6.12     +44.7      +4.8
   stream stage pairs         0       0       0       0       0       0.00       0.00         -         -
   other                      0     344       0       0     344      24.98      15.66     +45.2      +3.1
   all                        3     796       0       0     799      60.32      31.95     +22.3      +3.1

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0
     - Release 2.1
   * - scan hops
     - 366
     - 325
   * - synchronizers
     - 8
     - 9
   * - ports
     - 548 (357 on ``tri_in_data``, 69 on ``node_in_data``)
     - 121 (15 on ``tri_in_data``, 26 on ``node_in_data``)
   * - other
     - 186
     - 344 (129 in front of the reciprocal's registers, 84 in front of
       the triangle staging's)
   * - all
     - 1,108, 79.91 um2, 118.68 uW at 1,100 MHz
     - 799, 60.32 um2, 31.95 uW at 1,000 MHz

The finer port trunks did what they were for. The stream input stage now
leads the mean by 11.5 ps at FF, and the port class fell from 548 to 121
cells, 342 fewer on ``tri_in_data``. The other class nearly doubled, most
of it in front of the reciprocal's and the triangle staging's registers,
and the hold ECO added nothing. The worst hold at FF lies between +3.1 and
+6.4 ps in every class, and the cells take 0.2% of the core area. The
report counts 796 cells from the route stage, where its log says 787 were
added.

Own checks
----------

Every own check of the fresh clone passed and failed on each of its bad
cases. At 1.0 ns the figures that depend on the period are given beside.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``own-clock``
     - insertion 286.2 ps at SS; macro clock leads 68.7 to 106.3 ps at SS
       and 40.5 to 62.3 ps at FF, slews 29.0 to 43.9 ps at TT, register
       file port skew at most 0.2 ps (limits 120 ps, 35 ps, 60 ps and 5 ps)
   * - ``own-seam``
     - setup +557.8 ps at SS at 0.909 ns (+648.8 ps at 1.0 ns), hold
       +77.5 ps at FF; each side at most 198.9 ps of its 454.5 ps
   * - ``own-liberty``
     - 5,736 arcs at each corner and table point, largest difference 4.7 ps
       (SS, at the steepest table point), at 0.909 and at 1.0 ns
   * - ``own-handoff-sdc``
     - each grade's functional constraints and the shift constraints at SS,
       TT and FF, largest difference 0.001 ps
   * - ``own-stream-load``
     - 17 sources agree on 13 fF; largest stream input 11.3 fF (FF view)
   * - ``own-vt``
     - 11.3% SLVT (6,483 of 57,311 cells)
   * - ``own-pins``
     - 418 stream pin pairs matched, the 655 north and south pins on their
       rows of ``flow/edge_pins.tsv``, no M7 wire on a reserved track
   * - ``own-floorplan``, ``own-abstract``, ``own-row``
     - pass; every stream stage register and port buffer in its strip (worst
       1.851 um from its pin row), 1,491 signal pins of the abstract equal
       to the layout's, 418 of 418 stream pin pairs at each seam of four
       copies, none of 4,788 reserved M7 tracks used
   * - ``own-scan``, ``own-x-reset``
     - 11,383 flops shift through 8 chains (1,614 or 1,615 on each core
       chain, 80 on chain 7); 0 unknown control outputs after reset

Testbench, sweep and mutants
----------------------------

The bench runs of both sign-offs passed 16 of 16 and both netlists 24 of 24.
In the fresh clone ``make sweep`` passed 720 runs at 60 points, and ``make
sweep-ci`` passed, with the nine bench fault cases failing on their own
error lines, both bad inputs of that check rejected, and the bad case
``snapshot_ack_pulse`` passing at the design's clocks and failing 60 of 144
runs of the grid. The mutant draws equal release 2.0's:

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

``make mutant-93`` proves 93 on a view of lane 1, as ``make mutant-104``
proves 104 on lane 0. The comparison of the whole mutated block stays
undecided for both, so both stay listed survivors. The mutant check of
sign-off runs only the block's bench, which does not reach the clock gate
enables, and ``make check-gating`` covers them on the RTL in CI.

What failed on the way
----------------------

A bare port after setup repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first layout's partial sign-off failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 536 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_id[5]

Setup repair in the clock step had taken the port buffer off ``core_id[5]``
and driven two gates straight from the port. Placement buffers bare inputs,
but nothing did so after the clock step's repair. The buffering moved into
``flow/port_buffers.tcl``, and the clock step runs it again after
``repair_timing``. Both signed-off layouts since pass ``port_buffers``
with 0 ports.

The first version of that step took only ``BUF`` cells for port buffers, so
it took every stream and launch data input, whose port buffer is an
``HB4xp67`` delay cell, for a bare port. It was stopped, and the step now
takes ``HB`` cells as buffers too.

North and south pins off their places
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The footprint holds every pin, but the pins stage fixed only the stream
pins and the clock root. The other north and south pins were left to the
pin placer inside their edge regions, and the placer puts a pin near the
cells of its net, so the pins followed the netlist. Before the layout of
ecbf67a was released, its abstract was compared pin by pin with those of
releases 1.1 and 2.0:

.. list-table::
   :header-rows: 1

   * - Abstract
     - North and south pins moved from the release before
     - Stream and supply pins moved
   * - Release 2.0 (7f0e9ee) against 1.1 (582f07f)
     - 576 of 655
     - 0
   * - Layout of ecbf67a (e75ec2d) against 2.0
     - 578 of 655
     - 0
   * - Release 2.1 (9425780) against 2.0
     - 0
     - 0

Release 2.0 had therefore moved most of its north and south pins already,
while its documents said that it kept release 1.1's pins. No check compared
the pins with an earlier release: ``own-pins`` held only the stream pins,
and ``own-abstract`` compares an abstract with its own layout. The release
run of afed801 was stopped.

Commit e03360f places the 655 north and south pins from
``flow/edge_pins.tsv``, which ``scripts/edge_pin_table.py`` wrote from
release 2.0's abstract, because the cluster's routing meets release 2.0's
places. The pins stage stops on a port without a row and on a row without
a port. ``own-pins`` now holds each of the 655 pins of the routed layout to
its row within 1 nm, on its layer and as one shape. Run on three routed
layouts:

.. code-block:: text

   release 2.0           check_pins_m7: PASS
   ecbf67a               check_pins_m7: FAIL 578 north and south pins off their places
                         check_pins_m7: FAIL launch_valid at M5 (114.288, 0.0, 114.312, 0.084), not at M5 (110.352, 0.0, 110.376, 0.084)
   release 2.1           check_pins_m7: PASS

Its bad case, ``tests/cases/edge_pin_moved``, moves ``launch_valid`` 60 um
west, and the check fails on that pin alone (DR-53 in the design review).

A stream stage register out of its strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout of e03360f failed ``own-floorplan``. Repair in the clock step
moves cells off the supply rails that sag most, and it had taken
``node_in_q[15]`` 0.27 um out of the west stream strip. Commit fffd169 marks
the 836 stream stage registers FIRM from the start of repair to the end of
legalization in the clock and route steps. In the release layout every
stage register lies in its strip with no overshoot.

A macro clock lead under the floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout of fffd169 failed ``own-clock`` in the fresh clone:

.. code-block:: text

   check_clock: FAIL lead at u_tri_staging.u_tri_bank1.u_macro/clk
   check_clock: u_tri_staging.u_tri_bank1.u_macro/clk behind u_tri_staging.u_tri_bank1.u_clock_gate.u_icg lead 53.9 ps at SS, 28.8 ps at FF FAIL, slew 20.5 ps at TT ok

The clock step chooses each gate's net and size on placement estimates,
which put that lead at 42.6 ps at FF. Routed, the leads came out up to
13.8 ps lower, and the aim of 45 ps left too little room above the check's
35 ps. The recording runs of that layout were stopped. Commit dd1bcd9 aims
at 50 ps, with a window of 45 to 55 ps. Leads at FF, estimated by the clock
step and measured on the routed layout:

.. list-table::
   :header-rows: 1

   * - Macro pin
     - fffd169, estimate
     - fffd169, routed
     - dd1bcd9, estimate
     - dd1bcd9, routed
   * - ``u_ray_bank0`` ``clk``
     - 46.6 ps
     - 35.4 ps
     - 51.6 ps
     - 51.2 ps
   * - ``u_ray_bank1`` ``clk``
     - 43.7 ps
     - 40.6 ps
     - 53.9 ps
     - 54.7 ps
   * - ``u_ray_bank2`` ``clk``
     - 47.9 ps
     - 44.2 ps
     - 48.7 ps
     - 41.8 ps
   * - ``u_ray_bank3`` ``clk``
     - 43.6 ps
     - 41.5 ps
     - 49.7 ps
     - 54.9 ps
   * - ``u_tri_bank0`` ``clk``
     - 42.7 ps
     - 45.2 ps
     - 48.8 ps
     - 51.7 ps
   * - ``u_tri_bank1`` ``clk``
     - 42.6 ps
     - 28.8 ps
     - 52.2 ps
     - 55.1 ps
   * - ``u_hit_bank0`` ``rclk``
     - 40.3 ps
     - 37.3 ps
     - 47.1 ps
     - 40.5 ps
   * - ``u_hit_bank1`` ``rclk``
     - 39.7 ps
     - 36.2 ps
     - 65.7 ps
     - 62.1 ps

The estimate still misses by up to 6.9 ps in the release layout
(``u_ray_bank2``), in either direction, and the lowest routed lead is
40.5 ps.

Hold across the layouts
~~~~~~~~~~~~~~~~~~~~~~~

Hold at FF moved with every layout of this release, in the flow's own
report at finish:

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold at FF
     - Cells added by the route stage's hold repair
     - Cells added by the hold ECO
   * - Release 2.0 (sign-off)
     - +5.7 ps
     - 918
     - 179
   * - 48fd699, first
     - +2.3 ps
     - 923
     - 0
   * - ecbf67a
     - +6.0 ps
     - 700
     - 822
   * - e03360f
     - +4.5 ps
     - 776
     - 0
   * - fffd169
     - +4.9 ps
     - 820
     - 0
   * - dd1bcd9, release
     - +3.1 ps
     - 787
     - 0

The hold ECO repairs only what is under 1 ps on the extracted layout, so
each layout keeps what the route stage's repair left. When it repairs at
all, it raises every endpoint: on the layout of ecbf67a it found two
endpoints at +0.9 ps and inserted 822 buffers, which took lane 1's result
registers to +22 ps or more at FF, far more than sign-off needed. The
release layout needed no ECO. Its worst hold at FF, +3.1 ps, is lower than
release 2.0's +5.7 ps and the lowest of the signed-off layouts.

What was not done or not checked
--------------------------------

* No register clock gates were added. ``power_1100.rst`` derives about
  2.9 mW for the register groups that load under a shared enable (the
  largest, the reciprocal's stages, 0.68 mW). The macro gates alone brought
  the block to 56.77 mW against the goal of 76.0 mW, and each register gate
  adds a gated branch that the tree builder balances only coarsely against
  the 24 ps bound of the port trunks, which this release could not test.
* The whole macro saving rests on the views' clock pin energy, as above.
* Hold at FF is +3.1 ps, on a scan hop of the AXI read address register,
  against +5.7 ps in release 2.0. The flow keeps no hold margin for flat
  timing, which can read hold inside a block 4 to 6 ps worse than the block
  alone, so time hold at FF again on the flat cluster.
* The clock step places the macro clock gates on estimates that missed the
  routed leads by up to 13.8 ps. The aim of 50 ps covers that, but the
  routed lead is held only by ``own-clock`` after routing.
* The clock tree takes 0.56 mW more than release 2.0's, and why the tree
  builder chose larger buffers was not traced.
* The default draw leaves survivors 28 and 104. 104 and 93 are proved on a
  view of their lane only, and the comparison of the whole block stays
  undecided.
* The release run on a fresh clone is the last section.
* Releases 1.0 to 2.0 were not rebuilt for this release.
* The clock sweep ran on the RTL only, as before, and so did the clock
  gating bench.
* The unit benches of the FP pipes and of the queue and dispatcher run in
  CI, outside sign-off, whose mutant check runs only the block's bench.

These stay listed from release 2.0:

* The SRAM views are typical only, so paths through the macros, the power
  and the IR drop are estimates.
* One RC set serves every corner.
* LVS traced the metal without device extraction, and DRC ran on 74 of 368
  windows with the rules that stock blocks break left unjudged.
* The spare flops stay off the scan chains.
* The stream output load of 13 fF keeps 1.7 fF above the largest stream
  input of this layout's views (11.3 fF).

Release run
-----------

The fresh clone of step 7 was updated to the release commit 14ed343,
which adds only the recorded figures, and ran ``make signoff
SIGNOFF_ARGS=--release`` on its own build from 16:41 to 18:20, with exit 0.
The layout stages and the views were up to date and did not run again.
Every own check passed and failed on each of its bad cases, ``make sweep``
passed 720 runs at 60 points, ``make sweep-ci`` passed with each bench
fault case failing on its own error line and both bad inputs rejected, and
``make mutant-draws`` met both bars with seeds 2 and 3 on both
configurations. ``signoff/kunene_rti_1100.toml`` then gave SIGNOFF PASS
with 30 checks passed (``lock`` 3 of 3, ``rebuilt`` 13 of 13, ``record`` 20
of 20, ``goals`` 3 of 3), and ``signoff/kunene_rti.toml`` gave SIGNOFF PASS
with 30 checks passed, both with frozen, antenna, levels and faults not
applicable. Every figure of both runs equals the recording runs'.

.. code-block:: text

   SIGNOFF PASS kunene_rti_1100: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kunene_rti: 30 passed; not applicable: frozen, antenna, levels, faults

A clean run of ``.ci/run`` on a clone of commit ecf1123 with an empty HOME
passed all 12 steps in 9 min 12 s.
