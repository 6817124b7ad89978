Release 2.3 run
===============

Release 2.3 mends three faults of the RTL (DR-59 to DR-61) and lays the
block out again with release 2.2's flow, outline, pins, macro places, power
grid and M7 reservation. ``ID`` reads the function revision 1.2
(0x4B520102), because the held-launch rule changes what ``launch_ready``
shows. The layout is that of commit e9a763f's RTL, whose hand-off views
were committed at 29834c2. The sign-off figures below come from the release
run, ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of a4bc397 with
an empty build folder, which ended in SIGNOFF PASS at both grades; they
equal those of the recording runs on the working build. The own check
figures come from the working build, whose routed DEF and netlist equal the
clone's byte for byte.

The faults
----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing case before the mend
     - Mend
     - Test, fails before and passes after
   * - A relaunch into an active warp hangs the block (DR-59)
     - The control unit bench on the ray store of 60b0c58: warp 5's 32nd
       launch taken at edge 70 behind warp 2's held launch of edge 69,
       4,443 errors
     - ``launch_ready`` falls at the edge that takes a launch into an active
       or draining warp, including one that the write of its load's 32nd
       launch makes active at that edge, and rises at the edge after the
       warp's last result beat (``rtl/ray_store.sv``)
     - ``make check-control-units``, bad cases ``launch_behind_held`` and
       ``launch_loading_term_off``
   * - Three lanes miss their rate with one test per node result (DR-60)
     - ``make check-lanes`` on 60b0c58: sparse run at ``LANES`` = 3, 4.30
       cycles per test against the bound of 3.40
     - ``TAG_BITS`` from ``LANES``: a five-bit tag and 32 retire entries
       with three lanes, four bits and 16 entries otherwise, so the
       two-lane netlist keeps its tag width
     - ``make check-lanes``, bad case ``lanes_tag_short``
   * - A fabric reset in mode 3 can show the lanes mode 1 or 2 (DR-61)
     - ``make check-crossing-units`` on the register block of 60b0c58, with
       a synchronizer model whose first stage may keep the old value for one
       more edge: 3,938 core edges with a mode that ``CTRL`` never held, 926
       of them after fabric resets from mode 3 to 0
     - The core registers the two synchronized bits once more and takes
       ``cull_mode`` only when both registers agree
       (``rtl/axi_regs.sv``)
     - ``make check-crossing-units``, bad case ``cull_mode_unfiltered``

.. list-table:: Sustained rate before and after, cycles per test (``make check-lanes``)
   :header-rows: 1

   * - ``LANES``
     - Workload, 60b0c58
     - Sparse, 60b0c58
     - Workload, 2.3
     - Sparse, 2.3
   * - 1
     - 10.00
     - 9.98
     - 10.00
     - 9.98
   * - 2
     - 5.00
     - 4.98
     - 5.00
     - 4.98
   * - 3
     - 3.33
     - 4.30
     - 3.33
     - 3.35

The sign-off and the testbench's ID
-----------------------------------

The recording runs (``--record``) on the working build used the locked
testbench of the time, which expected ``ID`` 0x4B520101. Its runs
``core_reset``, ``fabric_reset``, ``both_resets`` and ``axi`` failed on their
ID reads and on nothing else, on the RTL and on both netlists, and coverage
and the mutant check, which need every run to pass, could not judge. Those
items stood in ``tb/pending`` at both grades, and both recording runs ended
in SIGNOFF OPEN:

.. code-block:: text

   SIGNOFF OPEN kunene_rti_1100 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN kunene_rti (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record
   fail run/core_ns=0.95,fabric_ns=2.1,fabric_phase_ns=0.25,test=axi: BENCH FAIL, after: [      50.6 ns] ERROR ID: read of 0x000 returned 4b520102 with response 00, expected 4b520101 with 00

A copy of the testbench in which only that constant was 0x4B520102 passed
bench, coverage, gate-level simulation and the mutant bars at both grades on
the same build, and a first release run on a fresh clone of 041b70c gave
SIGNOFF FAIL at both grades on the pending items alone (26 checks passed
each). The locked testbench was then brought to ``ID_VALUE`` 0x4B520102,
with no other change to the locked files. At fac3d8a the pending rows went,
and at 760eebc the copy, its make target and its two sign-off
configurations, so every own bench check and the mutant draws run on the
testbench itself again. The release run below is on that testbench.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - Hold at FF, SS and TT, both modes
     - +7.1, +21.7, +12.1 ps
     - +6.2, +12.3, +8.8 ps
   * - ``hold_slack_ns`` (goal at least 0.006)
     - 0.00706
     - 0.006192 at both grades
   * - Setup at SS, 0.909 and 1.0 ns
     - +32.8 and +123.1 ps
     - +35.0 and +91.8 ps
   * - Power at TT on the workload, 0.909 and 1.0 ns
     - 56.75 and 51.74 mW
     - 56.57 and 51.58 mW
   * - Energy per test, 0.909 and 1.0 ns
     - 258 and 259 pJ
     - 257 and 258 pJ
   * - Hold cells
     - 613
     - 906
   * - Cells routed, SLVT share
     - 57,125, 11.3%
     - 57,889, 7.4% (4,278 cells)
   * - Utilization, routed
     - 54.78%
     - 55.03%
   * - Static drop, ``VDD`` and ``VSS`` at 0.909 ns
     - 0.58% and 0.53%
     - 0.38% and 0.40%
   * - ``core_clk`` insertion at SS
     - 287.5 ps
     - 249.0 ps

From the release run's reports, equal to the recording runs':

.. code-block:: text

   hold/func/FF pass 0.006192 ns (at least 0), tri_in_valid to u_stream_pipe.tri_in_valid_q$_DFF_P_/D
   setup/func/SS pass 0.035034 ns (at least 0), u_stream_pipe.node_in_q[20]$_DFF_P_/QN to u_node_queue.entry_q[1][51]$_DFFE_PP_/D
   hold_slack_ns pass 0.006192 (at least 0.006)
   power_mw pass 56.574 (at most 76)
   setup/func/SS pass 0.091848 ns (at least 0), core_id[5] to u_node_queue.entry_q[1][51]$_DFFE_PP_/D

The flow's ECO read +7.1 ps at FF, +8.8 ps at TT and +9.3 ps at SS, and
sign-off +6.2, +8.8 and +12.3 ps. The gap at FF, 0.9 ps at the triangle
stream's valid input, equals the largest gap seen before, which the 7 ps
margin keeps for, so the goal holds by 0.19 ps.

Hold cells
----------

``make runs-hold`` with the parasitics and power of the recording runs on the
working build:

.. list-table:: Hold cells by class
   :header-rows: 1

   * - Class
     - Release 2.2 cells (endpoints)
     - Release 2.3 cells (endpoints)
     - Worst hold at FF, 2.3
   * - Fabric scan hops
     - 130 (65)
     - 134 (67)
     - +7.9 ps
   * - Core scan hops
     - 181 (165)
     - 174 (153)
     - +9.8 ps
   * - Stream inputs
     - 7 (7)
     - 0
     -
   * - Launch inputs
     - 1 (4)
     - 1 (1)
     - +25.3 ps
   * - Other ports
     - 73 (45)
     - 103 (82)
     - +7.2 ps
   * - Synchronizers
     - 9 (8)
     - 8 (8)
     - +7.2 ps
   * - Other
     - 212 (213)
     - 486 (471)
     - +7.2 ps
   * - All
     - 613 (496)
     - 906 (770)
     - +7.2 ps

The clock step added 2 cells, the global-route repair 888 and the ECO 16. Most
of the rise is in lane 1 (188 cells, 34 in release 2.2), the staging banks'
unit (160, 29) and the reciprocal (138, 121). A probe of one lane 1 endpoint
on the routed database shows the cause: the path from the dispatcher's operand
register to the lane's hold register is captured behind the lane's clock gate,
whose branch reaches the register 30 ps after the dispatcher's leaf at FF on
the flow's extraction and 39 ps after it on global routes, so the global-route
repair added two cells where the extracted layout then keeps +25.7 ps with
them and sign-off +31.7 ps. 539 of the 906 cells keep more than 20 ps at FF in
sign-off. Ten cells stand on the node queue's capture paths from ``core_id``
and the node stream, whose setup at SS at 0.909 ns is +35.0 to +57.9 ps, the
worst path of the block among them; every other path through a hold cell keeps
at least +60 ps. The gated branches' balance against the free leaves and the
gap between global routes and extraction were not changed in this release.

Own checks and draws
--------------------

Every own check passed on the working build and on the fresh clone of the
release run, and failed on its bad cases. The seam bad case's node output
moved from 700 to 750 ps late, because this layout's lighter node output left
+13.3 ps at the seam at 1.0 ns with 700 ps. From the working build:

* ``own-clock``: insertion 249.0 ps at SS; macro clock leads 41.5 to 48.1 ps
  at FF and 79.2 to 88.0 ps at SS, slews 22.8 to 36.6 ps at TT.
* ``own-vt``: 7.4% SLVT. ``own-scan``: 11,387 flops on eight chains shift.
* ``own-liberty``: worst difference 3.6 ps. ``own-stream-load``: the views'
  stream inputs reach 11.2 fF against the 13 fF load.
* ``own-seam``: triangle setup +560.4 ps and hold +147.2 ps at SS, +77.8 ps
  hold at FF at 0.909 ns.
* ``own-row-timing``: hold inside each copy +7.10 ps at FF, equal to the
  block alone, and at most 0.19 ps under it at TT; the worst seam keeps
  +52.8 ps of hold at FF and +522.4 ps of setup at SS.

In the release run, ``make sweep``, ``sweep-ci`` and ``check-lanes`` passed,
and the mutant draws met both bars at both grades with survivors 6 and 92
(seed 2) and 11, 94, 95, 99 and 102 (seed 3). Mutant 100 of seed 2 (the
dispatcher's ``issue`` held at 1 where it loads ``ray_rd_id``) was set aside
by the check at both grades, not caught, under its rule for changes that reach
only a RAM's pins while idle or reads that no output uses: its proof ended in
0.08 s. In the draws of 041b70c on the testbench copy that proof ended so at
1,000 MHz, but ran out of time at 1,100 MHz, where 100 counted as a survivor;
a draw in which it does not finish leaves 100 a survivor. The control unit
bench catches 6, 92, 95, 99 and 102; 99 and 102 need inputs that the compactor
never produces (``tb/README.rst``).

What was not done
-----------------

* The lane clock gates' branches were not rebalanced, and the global-route
  hold repair pads endpoints that extraction then finds well clear.
* The cull-mode filter's test uses a synchronizer model in RTL simulation;
  the gate-level runs and sign-off cannot show metastability.
* Unchanged from release 2.2: no register clock gates, typical-only SRAM
  views, one RC set, LVS without devices, DRC on 74 of 368 windows, spare
  flops off the chains, the sweep on the RTL only.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of a4bc397, with
``build/`` linked to an empty folder, ran from 09:06 to 09:46. It rebuilt the
layout from synthesis with a routed DEF and netlist equal to the working
build's byte for byte, and hand-off views equal to the committed ones. Every
own check passed and failed on each of its bad cases, ``make sweep`` passed
720 runs, ``make sweep-ci`` passed with every bench fault case failing on its
own error line, the lane check passed and its bad case failed, and the
mutant draws met both bars with the survivors given above. Both
configurations ended in SIGNOFF PASS with 30 checks passed each, and ``make
signoff`` ended with exit 0:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  bench        16 of 16 items passed, 50 s
   PASS  coverage     3 of 3 items passed, 47 s
   PASS  gatesim      24 of 24 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 393 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kunene_rti_1100: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kunene_rti: 30 passed; not applicable: frozen, antenna, levels, faults

Coverage read 100% of lines and branches and the mutant check 93.3% of all
mutants and 95% of control mutants at both grades, with survivors 13, 28 and
104 of the default draw. Every other figure equals the recording runs'. An
earlier run of the same command on a clone of 864a189 placed where ``lock``
found no locked files passed 29 checks at both grades with ``lock`` not
applicable; it is not the release run.
