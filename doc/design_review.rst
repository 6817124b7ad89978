Design review
=============

The plan was reviewed against the requirements before any design work. Each
reading worked concrete cases through the plan, one class of failure at a time
(ordinary operation, limits and mode changes, budgets), and reported only the
faults it could show with a failing case. The plan was then fixed. A second
reading of the plan and the requirements added DR-13 to DR-15, and the unit
tests of the compactor and dispatcher found DR-16 and DR-17.

Each row names the testbench run (``+test=NAME`` in ``tb/``) or the layout run
that covers it. The state of each run is kept in the README's results table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A core reset of one copy clears its stream stages, so beats passing to
       the copies east of it are lost. A lost end-of-warp node result hangs a
       warp and credits leak.
     - The stream stages have no reset and their valid bits follow the inputs.
       A reset stops only local capture and credits.
     - ``core_reset``: beats for other copies pass during the reset and must
       leave the east edge unchanged two cycles later.
   * - DR-2
     - high
     - A node result arrives before its triangles, because the two credit
       pools are independent, and its tests read old staging data.
     - A full bit per staging slot, set by the stream write and cleared when
       the slot is freed. A test waits for it.
     - ``review``: node results sent ahead of their triangles, records
       compared with the model.
   * - DR-3
     - high
     - A beat sent just before a copy's reset reaches it after the reset, takes
       an entry beyond the granted credits and frees slots counted from the new
       ring pointer.
     - The block ignores captures for 16 core cycles after the reset ends and
       then grants its credits. The minimum reset length covers the
       synchronizers and the handshakes.
     - ``core_reset``: the block's own beats arrive in each cycle around the
       reset at its minimum length; credits and later records are checked.
   * - DR-4
     - medium
     - An asynchronous reset reaches synchronous-reset registers at any phase,
       so a launch is taken on the reset edge and port registers can go
       metastable.
     - Two-flop synchronizers for assertion and release. The handshake outputs
       are gated by the synchronized reset.
     - Testbench assertions in every run that no handshake completes while
       its domain is in reset, and ``reset_phase``.
   * - DR-5
     - medium
     - Counters shared between the domains cannot follow both one-domain reset
       rules.
     - Counters count and clear in the core domain. A read takes a snapshot
       through a handshake whose sides reset to idle.
     - ``fabric_reset``, ``core_reset`` and ``both_resets``: a counter read in
       the first cycle after each reset.
   * - DR-6
     - high
     - A burst of 16 triangle beats holds the staging banks and delays a lane
       start, so the block falls to 5.34 cycles per test.
     - Operands are loaded a whole test ahead into a one-deep buffer, and
       ``credit_tri`` pulses are at least two cycles apart.
     - ``workload``: producer on credit with 16-triangle leaves, reporting
       ``cycles_per_test``.
   * - DR-7
     - high
     - An end-of-warp node result whose one test hits retires when the test
       leaves the lane, and the drain reads the record before the hit is
       written.
     - The node tag travels through the reciprocal and the hit update. A hit is
       done at its hit-bank write, a miss at lane exit.
     - ``sparse`` and ``review``: end-of-warp node results of one ray and one
       triangle that it hits.
   * - DR-8
     - medium
     - Queue entries held until retire cover the retire loop only with two or
       more tests per node result, so one test per node result runs at about
       8 cycles per test.
     - A queue entry is freed when the compactor has taken its lanes, and a
       16-entry retire table keeps what retire needs.
     - ``sparse``: one active ray and one triangle per node result, reporting
       ``sparse_cycles_per_test``.
   * - DR-9
     - medium
     - A warp relaunched after a drain, with an all-culled end-of-warp node
       result that retires before the launches end, returns old records.
     - A warp becomes active after exactly 32 launches. The compactor takes no
       node result of a warp that is not active, and a launch into a warp
       that is not empty waits for its drain.
     - ``review``: a warp relaunched at once after its drain, with an
       empty end-of-warp node result sent right after the 32nd launch.
   * - DR-10
     - high
     - Two hits on one ray close together: the second read shares a clock edge
       with the first write, returns the old record, and the later hit
       overwrites the closer one.
     - Forward the write that a read cannot see. The SRAM models return old
       data on a read and write of one row at one edge.
     - ``review``: hits on one ray from both lanes in neighbouring cycles, in
       both orders of distance and with equal distances.
   * - DR-11
     - medium
     - A column of three macros needs 144.4 um of core height, and an outline
       from a slightly smaller netlist does not fit it.
     - The outline is sized on the netlist with scan flops, and the floorplan
       is redrawn with two-high columns if the height rule fails.
     - The floorplan check script, which fails when a macro lies outside the
       core, overlaps, or is closer than 2 um to another.
   * - DR-12
     - medium
     - About 1,900 macro inputs driven by adjacent registers miss the macros'
       50 ps hold at FF, and scan shift paths need hold buffers that the plan
       did not count.
     - SRAM clock pins lead the register leaves by 25 to 50 ps, and the area
       plan keeps room for about 4,000 hold buffers.
     - Hold at FF in both modes in sign-off, and the record of the first clock
       tree run.
   * - DR-13
     - high
     - A node result meant for the next load of a warp is sent while the warp
       is still active with the previous load. The compactor takes it at once
       and tests the old rays, and the new rays never meet its triangles.
     - The producer may send a load's node results only after the 32nd launch
       of that load has been accepted. The compactor's active check covers the
       remaining write latency.
     - Testbench assertion on the producer in every run, and ``review``
       (relaunch) with node results sent right after the 32nd launch.
   * - DR-14
     - high
     - A producer that saves triangle credits can send a whole leaf in
       consecutive cycles. Each write takes both staging banks and a lane
       start is lost, so the rate falls below one test per 5 cycles.
     - Two triangle beats for the same copy are never sent in consecutive
       cycles. Another copy's beat may use the free cycle.
     - ``workload``: the producer saves credits and sends at that limit.
   * - DR-15
     - high
     - A credit pulsed in the cycles before the block's reset synchronizer
       asserts is counted by a producer that clears its count only once, and
       the queue is overfilled after the reset.
     - The producer holds both counts at zero and ignores pulses from the
       moment it lowers the reset until it raises it. The minimum reset length
       covers the synchronizer.
     - ``core_reset`` and ``both_resets``: the testbench's producer follows
       the rule and checks that exactly 64 and 8 credits arrive after the
       reset.
   * - DR-16
     - high
     - A node result sent ahead of its triangles can name slots whose previous
       use has not retired. Their full bits are still set from that use, so
       its tests read the previous leaf's triangles.
     - The producer sends a node result only once it holds a triangle credit
       for every slot of its range, so the slots have been freed and their
       full bits cleared.
     - Testbench assertion on the producer in every run, and ``review`` with
       node results sent ahead of their triangles.
   * - DR-17
     - high
     - A node result with a zero mask and a non-zero count has no tests, so it
       can retire before its triangles arrive. Its slots are freed early, the
       credits return twice and the late triangles leave stale full bits.
     - A node result retires only when its tests are done and every slot of
       its range is full.
     - ``random`` and ``review``: node results with mask 0 and a non-zero
       count, sent ahead of their triangles.
