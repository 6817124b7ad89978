Testbench at other clock ratios
===============================

``s_axi_aclk`` is asynchronous to ``core_clk``, but until this run every
bench run used 1.0 ns against 2.0 ns with the fabric clock starting at
0.3183 ns, so the phase between the clocks never moved. This record covers
the bench's fault at other ratios and its fix, the crossing windows that the
bench now checks, the sweep over ratios and phases, two more mutant draws,
and the sign-off of both releases with the new bench. No RTL, model or layout
of releases 1.0 to 1.2 changed.

AXI master fault
----------------

The bench of commit a027d18 was run with only the core period changed, at
the sweep's core periods against the fabric's 2.0 ns and its default phase
(``scripts/clock_sweep`` with ``--fabric 2.0 --phase 0.3183``):

.. list-table:: Old bench, fabric 2.0 ns, phase 0.3183 ns
   :header-rows: 1

   * - Core period
     - Release 1.1 runs failing
     - Release 1.2 runs failing
   * - 0.85 ns
     - ``reset_phase``
     - ``reset_phase``, ``idle``
   * - 0.909 ns
     - ``reset_phase``, ``axi``
     - ``reset_phase``, ``idle``
   * - 0.95 ns
     - ``reset_phase``, ``sparse``
     - ``reset_phase``, ``sparse``, ``idle``
   * - 1.0 ns
     - none
     - none
   * - 1.05 ns
     - ``reset_phase``, ``fp``, ``workload``
     - ``reset_phase``, ``fp``, ``workload``, ``idle``

Each failing run ended with ``AXI read of 0x01c: no read response`` or the
same for another register, 8 of 55 runs of release 1.1 and 11 of 60 of
release 1.2. The master stood on a falling edge of ``s_axi_aclk`` whenever
the time was within 1% of a fabric period of one, before or after it. In
``reset_phase`` at 0.99 ns a process woken by ``core_clk`` at 564.300 ns,
18 ps before the falling edge at 564.318 ns, raised ``s_axi_arvalid``. The
step that followed found ``s_axi_arready`` high, counted the address as
taken and lowered ``s_axi_arvalid`` at that same falling edge, so no rising
edge ever sampled the request and the read timed out.

The fabric clock generator now records the time of each falling edge before
the clock falls, and the master stands on a falling edge only at exactly
that time. Both clocks are generated from whole picoseconds (0.909 ns runs
as 0.910 ns), the bench takes ``+core_ns``, ``+fabric_ns`` and
``+fabric_phase_ns``, and every expected edge is derived from the edges that
it generated.

Windows
-------

*Kunene-RTI interface*, section Crossing latencies, now gives every crossing
as a window of destination edges, and the bench checks the windows of both
resets, ``count_enable``, the counter snapshot, ``STATUS[0]`` and, in release
1.2, ``STATUS[1]`` and the hit's extra cycles. ``make check-bench-faults``
moves each crossing to one side of its window in a copy of the RTL and runs
the bench at 0.909 ns against 2.1 ns. Every case failed with its own error:

.. code-block:: text

   window_core_reset_late     ERROR launch_ready not low while the core domain is in reset
   window_fabric_reset_early  ERROR AXI ready or valid output not low while the fabric domain is in reset
   window_count_enable_late   ERROR count_enable to 0 at fabric edge 292 (core edge 1 is 675): RAY_COUNT rose by 16 ...
   window_snapshot_early      ERROR RAY_COUNT read with its request at fabric edge 370 answered at edge 373, outside ...
   window_status_late         ERROR STATUS loaded at fabric edge 22 read 00000001, expected STATUS[0] 0 ...
   window_idle_late           ERROR STATUS loaded at fabric edge 112 after the set at edge 107 returned the old flag ...
   window_hit_late            ERROR STATUS[1] rose 11 core cycles later after a hit than after a miss, expected 10

A synchronizer may follow at either of two edges, so one more flop stays
inside a window. The late cases therefore add two flops, apart from the core
reset, whose outputs must be low from the latest edge of its window.

Off the sweep's grid, the bench failed at 0.4 ns against 3.0 ns
(``core_reset``: the counter read could not be issued while ``core_rst_n``
was low) and at 4.0 ns against 1.0 ns (``idle``: the first ``STATUS`` after
a fabric reset read 0x2). The minimum reset lengths of 32 core cycles and 8
fabric cycles had been derived at 2:1. The specification now adds a second
term in the other clock to each (16 core plus 8 fabric cycles, 6 fabric plus
4 core cycles), which gives the same lengths at the design's clocks, and the
bench sizes its resets by both. Both points then passed.

Runs
----

``workload`` and ``sparse`` keep the design's clocks. Their traffic
signatures (``e0b7130c``/``5344b813`` and ``b321f9e7``/``7abd9788``) equal the
old bench's, so the stimulus and the power activity are unchanged. Every other
run sets its own clocks:

.. list-table::
   :header-rows: 1

   * - Run
     - Core (ns)
     - Fabric (ns)
     - Phase (ns)
   * - ``backpressure``
     - 0.95
     - 2.1
     - 0.77
   * - ``core_reset``
     - 1.05
     - 1.9
     - 0.0
   * - ``fabric_reset``
     - 0.909
     - 2.0
     - 1.1
   * - ``both_resets``
     - 0.85
     - 2.1
     - 0.5
   * - ``reset_phase``
     - 0.909
     - 2.0
     - 0.77
   * - ``axi``
     - 0.95
     - 2.1
     - 0.25
   * - ``fp``
     - 1.05
     - 1.9
     - 0.6
   * - ``review``
     - 0.909
     - 2.0
     - 0.0
   * - ``random``
     - 0.85
     - 1.9
     - 1.4
   * - ``idle`` (release 1.2)
     - 0.909
     - 2.1
     - 0.4

Sweep
-----

``make sweep`` ran every run of both releases at core periods of 0.85,
0.909, 0.95, 1.0 and 1.05 ns, fabric periods of 1.9, 2.0 and 2.1 ns and
fabric phases of 0, 0.3183, 0.77 and 1.37 ns. Every run passed:

.. list-table:: Runs passed over the four phases, release 1.1 / release 1.2
   :header-rows: 1

   * - Core
     - Fabric 1.9 ns
     - Fabric 2.0 ns
     - Fabric 2.1 ns
   * - 0.85 ns
     - 44/44, 48/48
     - 44/44, 48/48
     - 44/44, 48/48
   * - 0.909 ns
     - 44/44, 48/48
     - 44/44, 48/48
     - 44/44, 48/48
   * - 0.95 ns
     - 44/44, 48/48
     - 44/44, 48/48
     - 44/44, 48/48
   * - 1.0 ns
     - 44/44, 48/48
     - 44/44, 48/48
     - 44/44, 48/48
   * - 1.05 ns
     - 44/44, 48/48
     - 44/44, 48/48
     - 44/44, 48/48

The sweep found no fault of the design, so no release carries an erratum and
no failing case had to join the runs. Over the grid, ``idle`` printed
``status_set_edge`` 4 at 50 points and 3 at 10, and ``status_clear_edge`` 4
at 53 and 3 at 7, all inside the window, and ``flag_hit_extra_cycles`` 10 at
every point.

The bad case ``snapshot_ack_pulse`` holds the snapshot acknowledge for two
core cycles instead of until the request falls. It passed all 11 runs at 1.0
and 2.0 ns and failed 54 of 132 runs of the reduced grid, at the 6 points
where the fabric period exceeds two core periods.

Mutant draws
------------

The sign-off's mutation check draws 30 mutants over all modules (bar 26) and
20 in control logic (bar 14). The draws with seeds 2 and 3 left survivors in
release 1.1 logic on both releases. New cases and checks answer them
(``tb/README.rst``, section Further cases and checks).

.. list-table::
   :header-rows: 1

   * - Draw
     - Before, release 1.1
     - Before, release 1.2
     - After, release 1.1
     - After, release 1.2
   * - default
     - 30, 19 (104)
     - 30, 19 (104)
     - 30, 19 (104)
     - 30, 19 (104)
   * - seed 2
     - 25, 18
     - 25, 18
     - 30, 19 (99)
     - 30, 19 (99)
   * - seed 3
     - 26, 16
     - 26, 15
     - 30, 18 (93, 100)
     - 30, 17 (93, 97, 100)

The survivors left are reasoned equivalent at the ports. 93 and 104 hold a
lane's start at 1 in the load of an axis register, which is read only in the
frame that a start opens. 99 holds ``issue`` at 1 as the condition of
``ray_rd_id``, which matters only with the registered ``issue``. 100 makes the
queue's pop ignore the head's fill bit, which is always 1 when a pop is
possible. 97 treats every present batch slot as non-empty, and empty node
results never place lanes. No tool has proved any of them.

Sign-off
--------

1. On a copy of the development build folder, which had rebuilt both
   layouts byte for byte equal to those of the release 1.2 run, ``signoff
   run signoff/kunene_rti_r12.toml --record`` on the final bench gave
   SIGNOFF PASS with 30 checks passed (02:13 to 02:40). Every recorded figure
   equals that of the release 1.2 run, so ``runs/signoff.csv`` did not change.
2. A fresh clone of commit 0564c58 with an empty build folder ran ``make
   finish views signoff-own eco-synth eco-layout views-r12
   signoff-own-r12`` from 01:57 to 02:19, with every own check passing and
   failing on its bad cases. The routed DEFs and the netlist equal those of
   the release 1.2 run.
3. The clone, updated to commit 13f0efc, ran ``make signoff
   SIGNOFF_ARGS=--release`` on the same build from 02:41 to 04:07, exit 0.
   The own checks of both layouts ran again and passed. The full sweep passed
   (660 and 720 runs), ``make sweep-ci`` passed with every bad case failing,
   and ``make mutant-draws`` passed with the figures above. Then
   ``signoff/kunene_rti.toml`` gave SIGNOFF PASS with 30 checks passed
   (``record`` 17 of 17, ``rebuilt`` 10 of 10) and
   ``signoff/kunene_rti_r12.toml`` SIGNOFF PASS with 31 checks passed
   (``frozen`` 15 of 15, ``goals`` 6 of 6, ``rebuilt`` 10 of 10, ``record``
   20 of 20).

Commits after 13f0efc add only documents and this record.

.. list-table::
   :header-rows: 1

   * - Release 1.2 figure
     - Release 1.2 run
     - This run, ``--release``
   * - ``bench_cycles_per_test``
     - 5.00
     - 5.00
   * - ``bench_sparse_cycles_per_test``
     - 4.98
     - 4.98
   * - ``bench_status_set_edge``, ``bench_status_clear_edge``
     - 4, 4 (1.0 ns against 2.0 ns)
     - 4, 4 (0.909 ns against 2.1 ns)
   * - ``bench_flag_hit_extra_cycles``
     - 10
     - 10
   * - ``power_mw``
     - 76.2765
     - 76.2765
   * - setup and hold slack
     - +25.9 ps, +4.2 ps
     - +25.9 ps, +4.2 ps
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - RTL simulation, all runs
     - 1.50 s
     - 1.42 s
   * - gate-level runs
     - 24 of 24
     - 24 of 24

The power did not move, because ``workload`` kept its clocks and its
stimulus.
Release 1.1's configuration gave the same figures as its release run
(``bench_cycles_per_test`` 5.00, ``bench_sparse_cycles_per_test`` 4.98,
``power_mw`` 76.2748, setup +25.9 ps, hold +4.5 ps, 22 of 22 gate-level
runs).

Not run or not shown
--------------------

* The sweep runs on the RTL. The netlists ran only the twelve runs of the
  design description, each at its own clocks.
* The committed bad cases show each window check failing on one side of its
  window. The other side was shown once while the bench was written, on
  copies of the RTL that are not kept.
* The control survivors of the draws are reasoned equivalent, not proved.
* The core period of 0.99 ns, at which the fault was first reproduced with
  the old bench, is not on the sweep's grid. The grid's points of 0.95 and
  1.0 ns lie on either side of it.
