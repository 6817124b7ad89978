Bench fault check from an empty build folder
============================================

``make check-bench-faults`` applies each bad case of the testbench's checks
to a copy of the RTL and runs the bench at one point where the clocks drift
(core 0.909 ns, fabric 2.1 ns, phase 0.77 ns). Every case must fail the
bench, and ``make sweep-ci`` runs the check first, so CI runs it on every
landing.

Fault
-----

The check wrote the output of each case into ``build/sweep/``, but nothing
had made that folder on an empty build folder. The shell's redirection then
failed with exit 1 before the sweep started. The check took exit 1 as a
failing bench, so all nine cases "failed" without a single run and the check
passed. CI always starts from an empty build folder, so no bad case of the
crossing windows had ever run there.

Fix
---

The check now makes its folder first and judges each case by what the bench
printed, not by an exit code alone. ``scripts/clock_sweep --expect`` takes a
regular expression of the error line that the case's own check prints, and
gives one of these verdicts:

.. list-table::
   :header-rows: 1

   * - Verdict
     - When
     - Exit
   * - ``PASS fault caught``
     - Every run finished with a BENCH line, at least one failed, and a
       failing run printed the expected error.
     - 0
   * - ``FAIL fault missed``
     - Every run passed.
     - 1
   * - ``FAIL fault caught without its error``
     - Runs failed, but none printed the expected error.
     - 1
   * - ``FAIL fault check not run``
     - A run timed out, crashed, did not start or ended without a BENCH
       line.
     - 2

A bench that did not build, or a patch that does not apply, stops the sweep
with exit 2 as before. The make target fails on a case that wrote no log or
printed no verdict.

The cases, their patches and their error lines stand in one table,
``tests/cases/bench_faults.tsv``, which ``tests/cases/gen_bench_faults.py``
writes from the RTL. The two cases of the idle flag now run on the same
sources as the others. The table also holds two bad inputs of the check
itself, and the check passes only when each gives its own verdict:

* ``check_harmless_patch`` adds a comment to ``rtl/axi_regs.sv`` and must
  give ``FAIL fault missed``.
* ``check_wrong_error`` is ``window_status_late`` with the error line of
  ``window_idle_late`` and must give ``FAIL fault caught without its error``.

.. list-table::
   :header-rows: 1

   * - Empty build folder
     - Before
     - After
   * - Bench runs of the bad cases
     - 0
     - 132 (11 rows of 12 runs)
   * - Cases that failed with their own error line
     - not checked
     - 9 of 9
   * - Verdict
     - passed
     - passed, and fails on each bad input

Run
---

The build folder was emptied and the reduced sweep run with six workers:

.. code-block:: shell

   make sweep-ci SWEEP_JOBS=6

It passed in 54 s. The lines below are from its log, with the path of the
logs cut from the sweep's summaries and the longest lines cut short:

.. code-block:: text

   check-bench-faults: window_core_reset_late, verdict PASS expected
     clock_sweep: PASS fault caught: 5 of 12 runs failed, 5 with the expected error (core 0.909 fabric 2.1 phase 0.77 test=axi: [     924.1 ns] ERROR launch_ready not low while the core domain is in reset)
   check-bench-faults: window_fabric_reset_early, verdict PASS expected
     clock_sweep: PASS fault caught: 12 of 12 runs failed, 12 with the expected error (core 0.909 fabric 2.1 phase 0.77 test=axi: [      24.9 ns] ERROR AXI ready or valid output not low while the fabric domain is in reset)
   check-bench-faults: window_count_enable_late, verdict PASS expected
     clock_sweep: PASS fault caught: 1 of 12 runs failed, 1 with the expected error (core 0.909 fabric 2.1 phase 0.77 test=axi: [     674.9 ns] ERROR count_enable to 0 at fabric edge 292 (core edge 1 is 675): RAY_COUNT rose by 16 for 64 launches, ...
   check-bench-faults: window_snapshot_early, verdict PASS expected
     clock_sweep: PASS fault caught: 1 of 12 runs failed, 1 with the expected error (core 0.909 fabric 2.1 phase 0.77 test=axi: [     819.8 ns] ERROR RAY_COUNT read with its request at fabric edge 386 returned 42 launches, expected one of 43)
   check-bench-faults: window_status_late, verdict PASS expected
     clock_sweep: PASS fault caught: 2 of 12 runs failed, 1 with the expected error (core 0.909 fabric 2.1 phase 0.77 test=reset_phase: [      49.1 ns] ERROR STATUS loaded at fabric edge 22 read 00000001, expected STATUS[0] 0 (pin fell at 43.225 ns, ...
   check-bench-faults: window_idle_late, verdict PASS expected
     clock_sweep: PASS fault caught: 1 of 12 runs failed, 1 with the expected error (core 0.909 fabric 2.1 phase 0.77 test=idle: [     238.1 ns] ERROR STATUS loaded at fabric edge 112 after the set at edge 107 returned the old flag, which may show until edge 111)
   check-bench-faults: read_response_early, verdict PASS expected
     clock_sweep: PASS fault caught: 1 of 12 runs failed, 1 with the expected error (core 0.909 fabric 2.1 phase 0.77 test=axi: [     209.7 ns] ERROR s_axi_rresp and s_axi_rdata changed from 10 00000000 to 00 00000000 while s_axi_rvalid went from 0 to 0)
   check-bench-faults: batch_node_limit_off, verdict PASS expected
     clock_sweep: PASS fault caught: 1 of 12 runs failed, 1 with the expected error (core 0.909 fabric 2.1 phase 0.77 test=axi: [    1969.2 ns] ERROR with dispatch stopped the block took 16 node results, at most 10 expected)
   check-bench-faults: window_hit_late, verdict PASS expected
     clock_sweep: PASS fault caught: 1 of 12 runs failed, 1 with the expected error (core 0.909 fabric 2.1 phase 0.77 test=idle: [   46211.3 ns] ERROR STATUS[1] rose 11 core cycles later after a hit than after a miss, expected 10)
   check-bench-faults: check_harmless_patch, verdict FAIL fault missed expected
     clock_sweep: FAIL fault missed: all 12 runs passed, so the bench did not see the change
   check-bench-faults: check_wrong_error, verdict FAIL fault caught without its error expected
     clock_sweep: FAIL fault caught without its error: 2 of 12 runs failed, none with /STATUS loaded at fabric edge \d+ after the (set|clear) at edge \d+ returned the old flag/ (first errors core 0.909 fabric 2.1 phase 0.77 test=idle: [      49.1 ns] ...
   check-bench-faults: PASS 9 bad cases failed the bench with their own error lines, and the check rejected 2 bad inputs
   clock_sweep: PASS 144 runs at 12 points in 12.2 s, ...
   sweep-ci: the bad case must pass at the design's clocks
   clock_sweep: PASS 12 runs at 1 point in 1.5 s, ...
   sweep-ci: the bad case must fail the reduced grid
   clock_sweep: FAIL 60 of 144 runs failed at 6 of 12 points, 0 timed out, 0 points not run in 11.8 s, ...
   sweep-ci: the design passed, and the bad case passed at the design's clocks and failed the grid

Note that ``window_status_late`` also fails the ``idle`` run with ``STATUS
after power-up``, which is not its window check. Its own line comes from the
``reset_phase`` run. ``window_snapshot_early`` prints two lines of the
snapshot check, and the table holds the one of the counted value.

In CI
-----

``.ci/run`` in a fresh clone of commit cff6388, with an empty build folder
and an empty HOME, ran the check inside ``make sweep-ci`` beside the other
steps: 10 steps passed, 0 failed, in 398 s. Its log gives each case's line
as above (the retimed RTL moved no error line), and ends:

.. code-block:: text

   ci: sweep: passed in 397 s
   ...
   check-bench-faults: check_harmless_patch, verdict FAIL fault missed expected
     clock_sweep: FAIL fault missed: all 12 runs passed, so the bench did not see the change
   check-bench-faults: check_wrong_error, verdict FAIL fault caught without its error expected
     clock_sweep: FAIL fault caught without its error: 2 of 12 runs failed, none with /STATUS loaded at fabric edge ...
   check-bench-faults: PASS 9 bad cases failed the bench with their own error lines, and the check rejected 2 bad inputs
   ...
   sweep-ci: the design passed, and the bad case passed at the design's clocks and failed the grid
   10 passed, 0 failed

Not checked
-----------

Every case runs at the one point above. A time-out, a bench that did not
build and a run without a BENCH line were each tried once by hand with a
table of one row, and each made the check fail with ``fault check not run``
or ``did not build``. These are not in the table that CI runs.

Patches against their generator
-------------------------------

Nothing compared the committed patches with what the generator writes from
the current RTL. The clock gates in the SRAM wrappers added a ``scan_en``
port to ``hit_update``, ``ray_store`` and ``tri_staging`` and three port
connections to ``rtl/kunene_rti.sv``, which moved the lines that three
patches touch. The patches still applied, because ``patch`` takes a hunk at
an offset, but they no longer matched the RTL.

``make check-bench-patches`` runs ``tests/cases/gen_bench_faults.py --out``
into ``build/sweep/patches/generated`` and compares every file that it
writes with the one in ``tests/cases``. It fails with one line for each file
that differs, is missing or is extra, and also when the generator stops or
writes nothing. A committed file counts as the generator's when it is the
table or a ``fault.patch`` that carries the generator's line. Files in a
folder given as ``BENCH_PATCHES_REPLACE`` take the place of the committed
files of the same name. After the real comparison the target compares again
with ``tests/cases/check_stale_patch``, a copy of ``window_hit_late``'s patch
with one context line changed (``drain_pending`` renamed ``drain_busy``),
and passes only when that comparison fails on that file alone. CI runs the
check as its first step.

.. list-table::
   :header-rows: 1

   * - Patch
     - Hunk in the committed patch
     - Hunk from the current RTL
   * - ``window_core_reset_late``
     - ``@@ -528,3 +528,13 @@``
     - ``@@ -531,3 +531,13 @@``
   * - ``window_fabric_reset_early``
     - ``@@ -528,3 +528,7 @@``
     - ``@@ -531,3 +531,7 @@``
   * - ``window_hit_late``
     - ``@@ -159,7 +159,13 @@``
     - ``@@ -162,7 +162,13 @@``

Only these hunk headers changed. The table and the seven other patches were
written again equal byte for byte, and no case, error line or verdict moved.

You can run the check with:

.. code-block:: shell

   make check-bench-patches

On the committed patches, before they were written again, it failed with
these lines (the diff under each is cut here):

.. code-block:: text

   check-bench-patches: writing the table and the patches into build/sweep/patches/generated
   check-bench-patches: FAIL tests/cases/window_core_reset_late/fault.patch differs from the generator's output
   check-bench-patches: FAIL tests/cases/window_fabric_reset_early/fault.patch differs from the generator's output
   check-bench-patches: FAIL tests/cases/window_hit_late/fault.patch differs from the generator's output
   check-bench-patches: FAIL tests/cases does not match the generator's 11 files, mismatches: 3

After ``python3 tests/cases/gen_bench_faults.py`` it passed, with the stale
copy failing as it must:

.. code-block:: text

   check-bench-patches: writing the table and the patches into build/sweep/patches/generated
   check-bench-patches: PASS 11 files of the generator equal the committed ones
   check-bench-patches: the copies in tests/cases/check_stale_patch must fail the comparison
     check-bench-patches: writing the table and the patches into build/sweep/patches_stale/generated
     check-bench-patches: the files of tests/cases/check_stale_patch replace the committed ones
     check-bench-patches: FAIL tests/cases/check_stale_patch/window_hit_late/fault.patch differs from the generator's output
     check-bench-patches: FAIL tests/cases does not match the generator's 11 files, mismatches: 1
   check-bench-patches: PASS the committed files equal the generator's output, and the copies in tests/cases/check_stale_patch failed

The same run from an empty build folder (``BUILD=build/trial/emptybuild``)
gave the same lines. A missing patch, an extra file in the replacing folder,
a generator stopped by a missing sed script and a generator that wrote
nothing were each tried once by hand, and each failed the comparison with
its own line. These are not cases that CI runs.

The bench fault check was then run on the written patches with four
workers:

.. code-block:: shell

   make check-bench-faults PNR_THREADS=4 SWEEP_JOBS=4

It passed in 36 s. Every case gave the error line recorded above, at the
same time, and both bad inputs were rejected:

.. code-block:: text

   check-bench-faults: PASS 9 bad cases failed the bench with their own error lines, and the check rejected 2 bad inputs

The whole of ``scripts/ci.sh`` was not run with the new step. Only the step
command itself, ``make check-bench-patches``, was run.
