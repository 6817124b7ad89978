Power at 1,100 MHz
==================

Release 2.0 runs ``core_clk`` at 0.909 ns and takes 83.59 mW at TT on the
workload, where the 1,100 MHz limits set a goal of 76.0 mW. This record
splits that figure for release 2.0's release run, commit 7f0e9ee, by the
sign-off's groups, by unit and by macro, gives each macro's access rate on
the workload, and derives what clock gates on the macro clock pins and on
register groups can save. Release 2.1 gates the macro clocks, and its split
follows at the end. The figures come from the run's
``kunene_rti_1100`` sign-off folder (0.909 ns, TT, functional mode), and
the 1,000 MHz figures from its ``kunene_rti`` folder (1.0 ns) of the same
layout. Powers are in mW.

How the sign-off adds up its figure
-----------------------------------

The power check takes every instance's power from its Liberty view with the
activity of the workload run, and writes it per instance to
``power/instances.tsv``. Its clock step lists every register and every cell
that drives a clock in ``power/clocks.log``. Those two lists, with the
macros taken out first, make the clock, sequential and combinational groups.
The specification's macro power (2.2 mW per 64x256 and 1.1 mW per 128x64 at
1,100 MHz, 15.4 mW for the eight macros) is then added to the macro group
and to the total, and to none of the internal, switching and leakage
figures. The report says:

.. code-block:: text

   total: 83.59 mW on the run test=workload, mode func, corner TT
   note: the power of fakeregfile_128x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The instance table sums to 68.189 mW, and with the fixed 15.400 mW to
83.589 mW, which is the report's ``power_mw``. The report's macro group of
46.073 mW is the macro views' 30.673 mW plus the same 15.400 mW.

Running the split
-----------------

``scripts/power_split.py`` reads a sign-off folder and the limits file of
its grade, prints the tables below and, with ``--rst``, writes them to a
file. You run it through the targets in ``flow/power.mk``:

.. code-block:: text

   make -f Makefile -f flow/power.mk power-split POWER_RUN=build/signoff/kunene_rti_1100
   make -f Makefile -f flow/power.mk check-power-split

The first writes ``build/power/split_1100.rst``, or ``split_1000.rst`` for a
``kunene_rti`` folder. The script stops with exit 1 when an input is
missing, a line does not parse, a macro, register or flop group is not
found, a group differs from the report at the printed precision, or the
instance table plus the fixed macro power misses ``power_mw`` by more than
0.01 mW. The total is checked first, from the report, the instance table and
the limits alone. ``check-power-split`` runs the script on
``tests/cases/power_split_bad``, a run folder that holds the report's power
figures and 12 lines of the instance table, and requires exit 1 with this
line:

.. code-block:: text

   power_split: FAIL instance power 30.696 mW plus fixed macro power 15.400 mW is 46.096 mW, report.json gives 83.589 mW

Both sign-off folders of the release run were split, and every group and
both totals matched their report.

Release 2.0
-----------

Power by group
~~~~~~~~~~~~~~

=======================  ========  =========  =======  ======  ===========
group                    internal  switching  leakage  total   report.json
=======================  ========  =========  =======  ======  ===========
clock                    2.281     4.588      0.001    6.870   6.870
sequential               17.283    1.569      0.030    18.881  18.881
combinational            4.134     7.547      0.083    11.765  11.765
macro views              29.571    0.071      1.031    30.673
fixed macro power                                      15.400
macro (views and fixed)                                46.073  46.073
total                    53.269    13.775     1.145    83.589  83.589
=======================  ========  =========  =======  ======  ===========

The same layout at 1.0 ns, with 2.0 and 1.0 mW per macro:

=================  ===============  ===============
group              1.0 ns           0.909 ns
=================  ===============  ===============
clock              6.255            6.870
sequential         17.188           18.881
combinational      10.712           11.765
macro views        28.005           30.673
fixed macro power  14.000           15.400
total              76.160           83.589
=================  ===============  ===============

The clock, sequential and combinational groups rise with the clock by
9.8%, the macro views by 9.5% because their leakage stays, and the fixed
macro power by 10%. Leakage is 1.145 mW at both grades, of it 1.031 mW in
the macro views. The ten macro clock pins take 29.560 mW of the views'
30.673 mW, and the flops' own clock pins take 15.776 mW of the sequential
group's 18.881 mW.

Power by unit
~~~~~~~~~~~~~

A unit is the top-level instance prefix of a cell's name. Synthesis
flattens the hierarchy, so only registers and wrapper cells (the macro
clock buffers and the lanes' clock gates) keep their unit. The
combinational logic, the clock tree, repair, port and hold buffers sit at
the top level, and the combinational column is empty for every unit.

=================  =====  ==========  ======  ===========  =============  ======  ======
unit               cells  clock tree  flops   clock gates  combinational  macros  total
=================  =====  ==========  ======  ===========  =============  ======  ======
u_ray_store        904    0.066       1.132   0.000        0.000          12.345  13.543
u_hit_update       746    0.067       0.850   0.000        0.000          12.085  13.002
u_tri_staging      938    0.041       1.356   0.000        0.000          6.243   7.640
lane1.u_lane1      2088   0.000       3.913   0.002        0.000          0.000   3.915
u_lane0            2088   0.000       3.869   0.002        0.000          0.000   3.871
u_stream_pipe      841    0.000       1.903   0.000        0.000          0.000   1.903
u_dispatcher       1220   0.000       1.639   0.000        0.000          0.000   1.639
u_recip_unit       755    0.000       1.059   0.000        0.000          0.000   1.059
u_drain            571    0.000       0.742   0.000        0.000          0.000   0.742
u_retire           443    0.000       0.604   0.000        0.000          0.000   0.604
u_node_queue       441    0.000       0.591   0.000        0.000          0.000   0.591
u_compactor        433    0.000       0.569   0.000        0.000          0.000   0.569
u_axi_regs         353    0.000       0.426   0.000        0.000          0.000   0.426
u_core_rst_sync    2      0.000       0.003   0.000        0.000          0.000   0.003
u_fabric_rst_sync  2      0.000       0.001   0.000        0.000          0.000   0.001
(top level)        45849  6.693       0.224   0.000        11.765         0.000   18.681
fixed macro power                                                         15.400  15.400
total              57674  6.866       18.881  0.004        11.765         46.073  83.589
=================  =====  ==========  ======  ===========  =============  ======  ======

The top level by cell name:

===============  =====  =====
top-level cells  cells  total
===============  =====  =====
unnamed logic    39165  8.238
clock tree       401    6.693
repair buffers   2928   2.327
port buffers     1420   1.076
spare flops      162    0.224
hold cells       1108   0.119
other            17     0.005
spare cells      648    0.001
===============  =====  =====

Power by macro
~~~~~~~~~~~~~~

Each macro view charges 1.345 pJ on every edge of a clock pin, whether or
not the macro is enabled. A clock pin toggles 2.198 times per ns (both edges
at 1,098.9 MHz), so each pin costs 2.956 mW. The access rate is the duty of
the enable pin in the workload's activity, the fraction of time that it is
high. It stands in for the fraction of clock edges with the enable high,
which the activity does not give.

=========================  ==================  ====================  ==========  ==========  ===========
macro                      view                access rate           view power  clock pins  clock share
=========================  ==================  ====================  ==========  ==========  ===========
u_ray_store.u_ray_bank0    fakeram7_64x256     ce 4.96%              3.087       2.956       95.75%
u_ray_store.u_ray_bank1    fakeram7_64x256     ce 5.11%              3.086       2.956       95.79%
u_ray_store.u_ray_bank2    fakeram7_64x256     ce 4.96%              3.086       2.956       95.79%
u_ray_store.u_ray_bank3    fakeram7_64x256     ce 5.36%              3.086       2.956       95.78%
u_tri_staging.u_tri_bank0  fakeram7_64x256     ce 20.29%             3.146       2.956       93.97%
u_tri_staging.u_tri_bank1  fakeram7_64x256     ce 20.29%             3.097       2.956       95.45%
u_hit_update.u_hit_bank0   fakeregfile_128x64  ren 1.89%, wen 1.50%  6.042       5.912       97.84%
u_hit_update.u_hit_bank1   fakeregfile_128x64  ren 1.89%, wen 1.50%  6.043       5.912       97.84%
=========================  ==================  ====================  ==========  ==========  ===========

The ray banks are idle about 95% of the time, the staging banks about 80%
and the hit banks about 98%. At 1.0 ns every access rate is the same to
within 0.01 percentage points.

Savings
-------

Macro clock gates
~~~~~~~~~~~~~~~~~

A gate on a clock pin saves the pin's power times one minus its access
rate. A 128x64 has a gate on each port, ``rclk`` enabled by ``ren`` and
``wclk`` by ``wen``. A gate's own power is taken as 1.899 uW, the mean of
the lanes' two ``u_clock_gate.u_icg`` cells.

=============================  ======  ===========  =========  ======  =============
clock pin                      enable  access rate  pin power  saving  less one gate
=============================  ======  ===========  =========  ======  =============
u_ray_store.u_ray_bank0.clk    ce_in   4.96%        2.956      2.809   2.807
u_ray_store.u_ray_bank1.clk    ce_in   5.11%        2.956      2.805   2.803
u_ray_store.u_ray_bank2.clk    ce_in   4.96%        2.956      2.809   2.807
u_ray_store.u_ray_bank3.clk    ce_in   5.36%        2.956      2.798   2.796
u_tri_staging.u_tri_bank0.clk  ce_in   20.29%       2.956      2.356   2.354
u_tri_staging.u_tri_bank1.clk  ce_in   20.29%       2.956      2.356   2.354
u_hit_update.u_hit_bank0.rclk  ren_in  1.89%        2.956      2.900   2.898
u_hit_update.u_hit_bank0.wclk  wen_in  1.50%        2.956      2.912   2.910
u_hit_update.u_hit_bank1.rclk  ren_in  1.89%        2.956      2.900   2.898
u_hit_update.u_hit_bank1.wclk  wen_in  1.50%        2.956      2.912   2.910
=============================  ======  ===========  =========  ======  =============

The ten gates save 27.538 mW. All of it rests on the macro views, which
charge a disabled edge as much as an access. A compiled SRAM that stops its
own clock when it is not enabled would show only a part of this saving.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

A flop's clock pin power is its cell's clock energy per cycle times its
clock rate. The energy is the median internal power per cycle of the flops
whose data, scan and output pins never toggle on the workload, 1.257 fJ for
an SDFHx1 from 927 such flops. No SDFHx2 or SDFHx3 is quiet, so their 83
flops take the lowest figure among their own flops (an estimate, and 9 of
them are in the groups below). The enable rate is the duty, or the edges
per core cycle, of the registers listed under the table. Where the load
enable is a decode that no single register holds, the rate sums the
registers that cause it, which can only overstate it, and the row is an
estimate. The net saving is the clock pin power times one minus the enable
rate, less the power of the gates.

=============================================  =====  =====  ==========  ===========  ===========  ========
group                                          flops  gates  clock pins  enable rate  net saving   basis
=============================================  =====  =====  ==========  ===========  ===========  ========
reciprocal stages s1 to s7 and result          515    8      0.711       3.00%        0.674        measured
hit valid bits ``ray_valid``                   256    1      0.354       3.79%        0.338        estimate
retire table entries                           240    1      0.332       0.04%        0.329        measured
retire test counters ``left``                  160    1      0.221       22.65%       0.169        estimate
node queue entries                             424    1      0.586       0.09%        0.583        estimate
compactor fill registers                       184    1      0.254       1.23%        0.249        estimate
compactor batch registers                      184    1      0.254       1.23%        0.249        estimate
event counters                                 128    4      0.177       5.86%        0.159        estimate
event snapshot                                 128    1      0.177       5.34%        0.165        measured
=============================================  =====  =====  ==========  ===========  ===========  ========

The enables come from these registers:

* Reciprocal. Stage ``s1`` loads in the cycles with a grant, which
  ``valid_pipe[0]`` holds a cycle later. Stage ``s2`` to ``s7`` and the
  ``upd_`` outputs load behind ``valid_pipe[0]`` to ``valid_pipe[6]``, one
  gate per stage. Every one is high 3.00% of the time, one cycle per hit.
* ``ray_valid``. The bits load on ``cmp_valid`` (3.00%) or on
  ``u_ray_store.clear_valid_q`` (0.79%). No register holds the two together.
* Retire table. ``entry_warp``, ``entry_first``, ``entry_count`` and
  ``entry_eow`` load on an allocation, a compactor decode. ``tail[0]``
  toggles once per allocation, 14 times in the run.
* Retire counters. ``left`` of a tag moves on a miss at a lane's exit, on a
  written hit or on an allocation. The rate sums both lanes' ``exit_valid``
  (9.80% each, hits included), ``hit_done_valid`` and ``node_event``. A
  gate per tag would open less often.
* Node queue. ``entry_q`` loads on a push or a pop, once each per node
  result. The rate is twice the duty of ``node_event``.
* Compactor. The fill registers load on a placement and the batch registers
  on a hand-over, and no register holds either. ``fill_used[0]`` toggles on
  every placement and on some hand-overs, and a batch holds at least one
  placement, so its edges per cycle bound both rates.
* Event counters. Each counter gets its own gate, enabled by its events:
  ``test_event[0]`` plus ``test_event[1]`` (19.6% together), ``hit_event[0]``
  plus ``hit_event[1]``, ``node_event`` and ``launch_event``. ``count_enable``
  is high for the whole run, so it gives no saving alone.
* Event snapshot. The snapshot loads in the one cycle after each rise of the
  synchronized request, half the edges of ``u_snapshot_req_sync.q``.

Predicted power
~~~~~~~~~~~~~~~

=====================  ======  ===========
change                 saving  power after
=====================  ======  ===========
release 2.0                    83.589
macro clock gates      27.538  56.051
register clock gates   2.917   53.134
=====================  ======  ===========

The macro clock gates alone would bring the block to 56.05 mW, under the
76.0 mW goal, as the macro views count it. At 1.0 ns the same changes give 25.059 and
2.654 mW, from 76.160 to 48.447 mW.

What rests on estimates and what was not derived
------------------------------------------------

* The power of both macro views is an estimate, as the report notes, and so
  is every macro saving.
* A new gate is charged the power of a lane's gate, which is enabled 98% of
  the time and drives a lane's clock net. A gate that is mostly closed costs
  less.
* The clock tree between a new gate and its flops would also stop in the
  closed cycles. The tree has no unit prefix, so that saving is not
  derived, nor is the feedback multiplexer that a flop with an enable no
  longer needs behind a gate.
* Combinational power by unit cannot be read from the names of a flattened
  netlist. The 39,165 unnamed cells (8.238 mW) stay at the top level.
* The activity comes from a simulation without cell delays, so glitch power
  is left out, as the report notes.

Release 2.1
-----------

Release 2.1 takes each macro clock through a clock gate enabled by the
macro's access and adds no register clock gate. Its recording runs on the
working build of the layout of commit dd1bcd9 were split by ``make
power-split`` on both sign-off folders. Every group and both totals matched
their report. At 0.909 ns:

=======================  ========  =========  =======  ======  ===========
group                    internal  switching  leakage  total   report.json
=======================  ========  =========  =======  ======  ===========
clock                    2.803     4.621      0.002    7.425   7.425
sequential               17.230    1.668      0.030    18.928  18.928
combinational            4.201     7.597      0.091    11.888  11.888
macro views              2.015     0.079      1.031    3.125
fixed macro power                                      15.400
macro (views and fixed)                                18.525  18.525
total                    26.248    13.965     1.153    56.767  56.767
=======================  ========  =========  =======  ======  ===========

Each macro's clock pins now toggle only in the cycles with an access, at
the rate of its enable:

=========================  ======================  ====================  ==========  ==========
macro                      clock toggles per ns    access rate           view power  clock pins
=========================  ======================  ====================  ==========  ==========
u_ray_store.u_ray_bank0    clk 0.109               ce 4.96%              0.278       0.147
u_ray_store.u_ray_bank1    clk 0.112               ce 5.11%              0.281       0.151
u_ray_store.u_ray_bank2    clk 0.109               ce 4.96%              0.277       0.147
u_ray_store.u_ray_bank3    clk 0.118               ce 5.36%              0.288       0.158
u_tri_staging.u_tri_bank0  clk 0.446               ce 20.29%             0.796       0.600
u_tri_staging.u_tri_bank1  clk 0.446               ce 20.29%             0.743       0.600
u_hit_update.u_hit_bank0   rclk 0.042, wclk 0.033  ren 1.89%, wen 1.50%  0.231       0.100
u_hit_update.u_hit_bank1   rclk 0.042, wclk 0.033  ren 1.89%, wen 1.50%  0.231       0.100
=========================  ======================  ====================  ==========  ==========

The twelve clock gates take 0.018 mW together, and the 799 hold cells
0.035 mW.

Before and after
~~~~~~~~~~~~~~~~

==================  ==========  ==========  =======  ===========  ===========  =======
group               2.0, 0.909  2.1, 0.909  change   2.0, 1.0 ns  2.1, 1.0 ns  change
==================  ==========  ==========  =======  ===========  ===========  =======
clock               6.870       7.425       +0.555   6.255        6.760        +0.505
sequential          18.881      18.928      +0.047   17.188       17.230       +0.042
combinational       11.765      11.888      +0.123   10.712       10.825       +0.113
macro views         30.673      3.125       -27.548  28.005       2.937        -25.068
of them clock pins  29.560      2.003       -27.557  26.900       1.823        -25.077
fixed macro power   15.400      15.400               14.000       14.000
total               83.589      56.767      -26.822  76.160       51.753       -24.407
==================  ==========  ==========  =======  ===========  ===========  =======

The macro gates saved 27.557 mW on the ten clock pins at 0.909 ns, against
the 27.538 mW derived above, and the block is at 56.77 mW against the goal
of 76.0 mW. The clock group grew by 0.555 mW. Its tree cells take
7.400 mW in 555 cells, against 6.693 mW in 401 cells in release 2.0, and
the tree now uses BUFx8 and BUFx12 cells where release 2.0's used mostly
BUFx12. The last section traces the rise. The register and combinational
groups moved by 0.05 and 0.12 mW.

All of the clock pin saving rests on the macro views, which charge
1.345 pJ on every clock edge whether the macro is enabled or not. A
compiled SRAM that stops its own clock when it is not enabled would have
drawn less in release 2.0 and would show less of the saving. The saving is
therefore an estimate of the views, as both releases' power figures are,
and not a measurement of a memory.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

No register clock gate was added. The split of release 2.1 derives the
same savings as the table above for release 2.0, 2.915 mW in all, the
largest 0.675 mW for the reciprocal's stages. The macro gates alone brought
the block to 56.77 mW, well under the goal. Each register gate would add a
gated branch to the tree, which the tree builder balances against the
ungated leaves only coarsely, and the stream and launch port trunks must
stay within 24 ps of the mean for the port budgets. That interaction could
not be tested within this release, so the register gates are listed as not
done. The figures stay in this record for a later release.

Clock group from release 2.0 to 2.1
-----------------------------------

The clock group at 0.909 ns rose by 0.555 mW, from 6.870 mW in release
2.0's release run (commit 7f0e9ee) to 7.425 mW in release 2.1's recording
run on the working build of the layout of commit dd1bcd9. The register and
lane trees take 0.658 mW more, because release 2.1 builds them with 146
more leaf buffers for the same 10,571 register clock pins. The macro clock
gates take 0.153 mW of it back, and the wire adds little.

You compare the clock groups of two ``kunene_rti_1100`` folders with:

.. code-block:: text

   make power-clock POWER_RUN=<2.1 build>/signoff/kunene_rti_1100 POWER_BEFORE=<2.0 build>/signoff/kunene_rti_1100

It writes ``build/power/clock_1100.rst``. The script sorts every cell of
the sign-off's clock group into a kind by the names that the clock step and
the tree builder give, and takes the wire's share of each cell's switching
power from the capacitance of the net it drives in the run's TT parasitics
(net capacitance without pins), at the library's 0.7 V and the toggle rate
of the driving pin. It stops with exit 1 when a clock cell fits no kind, a
tree behind a clock gate hangs on anything but a lane's gate, a driven net
or its activity is missing, or the kinds miss the report's clock figure at
the printed precision. ``make check-power-clock`` runs it on
``tests/cases/power_clock_bad``, two cut-down runs whose later clock group
holds a repair buffer, and requires exit 1 with this line:

.. code-block:: text

   power_split: FAIL build/power/clock_case/after: clock cell rebuffer1421 (BUFx4_ASAP7_75t_L) fits no kind

=====================  =========  =========  =====  =====  ======
kind                   cells 2.0  cells 2.1  2.0    2.1    change
=====================  =========  =========  =====  =====  ======
register tree levels   40         45         0.479  0.698  +0.218
register tree leaves   194        302        3.448  3.577  +0.129
lane tree levels       12         18         0.236  0.318  +0.082
lane tree leaves       106        144        2.000  2.228  +0.228
port trunks            2          2          0.048  0.040  -0.007
port trunk leaves      38         38         0.449  0.508  +0.059
fabric tree            9          6          0.033  0.032  -0.001
macro clock gates      0          10         0.000  0.014  +0.014
macro clock buffers    8          6          0.174  0.006  -0.167
lane clock gates       2          2          0.004  0.004  +0.000
clock group            411        573        6.870  7.425  +0.555
=====================  =========  =========  =====  =====  ======

Neither release has an inverter on a clock net. By part of the power:

=================  =====  =====  ======
part               2.0    2.1    change
=================  =====  =====  ======
internal           2.281  2.803  +0.522
wire               1.167  1.260  +0.092
pins               3.421  3.361  -0.060
total              6.870  7.425  +0.555
=================  =====  =====  ======

The four tree kinds take 0.658 mW more in 157 more cells, 0.508 mW of it
as the internal power of the buffers. The leaves of release 2.1 drive 23.7
register clock pins on average against 35.2 in release 2.0, and 260 of its
302 register leaves are BUFx8 where release 2.0 used BUFx12. The levels
above drive the added leaves, and the register tree levels carry 0.127 pF
more wire. The smaller leaves are found in every unit, from 26.5 to 38.4
registers per leaf in release 2.0 against 15.7 to 28.3 in release 2.1, and
the two lanes alone went from 111 to 154 leaves. The macro clock path
saves 0.153 mW, since release 2.0's eight ungated buffers beside the macro
pins took 0.174 mW and release 2.1's ten gates with the six buffers behind
them take 0.020 mW. The port trunks take 0.051 mW more because the launch
leaves went from BUFx6f to BUFx10 (0.257 to 0.317 mW), while the stage
leaves and both trunks stayed within 0.01 mW.

The tree build of the clock step was repeated outside the flow on the
stitched databases of both releases, with the step's own options and the
macro clock pins taken off as each release takes them. It gave 357 and 521
buffers, exactly the counts that the two releases' clock steps reported.
Release 2.1's database with its ten macro gates deleted gave 521 again, and
a register moved by one site changed neither count. The 1,493 pins of the
two databases are at the same places, because release 2.1 places them from
release 2.0's table. The registers are not. A new placement of the gated
netlist moved them by a median 16.5 um, though their spacing (3.6 um to the
24th nearest register in both) and the cell density around them (0.55 and
0.56 in 5.4 um bins) did not change. On release 2.0's placement the tree builder let the slew
at a register reach 39.4 ps with most leaves at 36 to 40 registers, and on
release 2.1's it held 32.8 ps with most at 21 to 25. The rise therefore
comes from the tree builder's leaf sizing on the new placement, not from
the macro gates, the pins, the trunk sizes or the wire. What in the
placement sets that sizing was not found.

Not checked:

* A limit of 38 sinks per leaf cluster (``-sink_clustering_size 38``) on
  release 2.1's stitched database built 360 buffers, with 43.4 ps at a
  register and 13.8 ps of skew. Its power, timing and port budgets through
  the flow were not run.
* The same comparison on the ``kunene_rti`` folders (1.0 ns) gives
  +0.505 mW with the same kinds in the same proportions.
