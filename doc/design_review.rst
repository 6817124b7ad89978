Design review
=============

The plan was reviewed against the requirements before any design work. Each
reading worked concrete cases through the plan, one class of failure at a time
(ordinary operation, limits and mode changes, budgets), and reported only the
faults it could show with a failing case. The plan was then fixed. A second
reading of the plan and the requirements added DR-13 to DR-15, and the unit
tests of the compactor and dispatcher found DR-16 and DR-17. A reading of the
signed-off block as chip integration would read its hand-off (the README, the
run records, the flow and constraints, the layout picture) found DR-18 to
DR-25, which were fixed at their cause on the layout that the release run
signs off. A second such reading of release 1.0 found DR-26 to DR-31, fixed
on the layout of release 1.1.

The reading of release 1.1 that started release 1.2 is DR-36: software could
not see when the block was idle. The design of that metal-only change was
then read once more before work on it, in one reading across ordinary
operation, limits and mode changes, and budgets, which found DR-32 to DR-35.
Later readings of release 1.1's records and documents found DR-37 to DR-39,
and the sign-off's frozen check of the changed layout found DR-40.

Before the testbench was locked for a faster grade, the plan's sections on
the testbench at other clock ratios and on release 2.0 were read once more in
the same way. That reading found DR-41 to DR-45. A run of both releases'
testbenches with only the core period changed found DR-46, and a mutant
draw with another seed found DR-47. The lane latency part of DR-42 and
DR-43 were covered by release 2.0's runs. Before release 2.0, what had
landed for the clock-ratio work was read once more, and its bad-case check
was run once from an empty build folder, which found DR-48. The plan's
section on release 2.1 was read in the same way before work on it, against
the clock step and the macro views as they stood, and that reading found
DR-49 to DR-52. During release 2.1 the abstracts of releases 1.1 and 2.0
and of the first signed-off layout of release 2.1 (commit ecbf67a) were
compared pin by pin, which found DR-53. The plan's section on release 2.2
was read in the same way before work on it, against the flow's hold repairs
and the integration notes as they stood, and that reading found DR-54 to
DR-58. A reading of release 2.2's RTL against the interface and the
requirements found DR-59 to DR-61, which release 2.3 mends.

Each row names the testbench run (``+test=NAME`` in ``tb/``) or the layout run
that covers it. Up to release 1.2 the runs of the idle flag were added by a
testbench patch and ran on a patched copy of the sources, at that release's
commit. From release 2.0 the sources hold them. The state of each run is
kept in the README's results table.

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
   * - DR-18
     - medium
     - The floorplan sized the die from the netlist, so a change of hold cells
       or an ECO would move the outline and with it the abutment pattern that
       the array relies on.
     - The die is fixed at 229.824 x 154.440 um (35,494 um2), the outline that
       52% starting utilization gave the frozen scan netlist. The
       specification's limits bound it at 35,500 um2, and the floorplan stops
       where a side is not a whole number of steps.
     - Sign-off goal ``die_area_um2``, and ``make own-floorplan``, which
       compares the routed die with the fixed outline (bad case
       ``floorplan_bad``).
   * - DR-19
     - high
     - Nothing measured the Liberty views against the extracted block. Once
       measured, views written from the router's own extraction were up to
       21 ps later than the block on stream outputs, because that extraction
       gave most nets 15% more capacitance than OpenROAD's, which sign-off
       uses. Stream inputs also showed 27 fF, because timing repair had
       replaced their port buffers with cells 120 um inside the block.
     - The flow extracts every routed layout with OpenROAD. Port buffers stay
       beside their pins with their port nets kept from repair, and the
       stream output load is the 8 fF that an abutted copy's input presents.
     - ``make own-liberty``: every port arc at SS, TT and FF at three table
       points, within 10 ps (bad case ``liberty_arc_moved``).
   * - DR-20
     - medium
     - The layout carried 6,227 hold cells, 10% of its instances, against the
       4,000 of the area plan: macro inputs relied on buffers because the SRAM
       clock led by only 8 to 21 ps at FF, scan chains stitched by location
       hopped between leaf buffers (3,392 hops of the release placement),
       port buffers stood far from their pins, the kit's delay cells were
       barred so every hold fix was a chain of buffers, and the ECO repaired
       every slack under 8 ps to 10 ps on a gap to sign-off that had not been
       measured.
     - The SRAM lead aims at 45 ps at FF and stays under 120 ps at SS, the
       bound from the macro input paths' setup. The chains are stitched again
       along the leaf buffers after the clock tree (594 hops between leaves).
       Port buffers stay beside their pins. Hold repair may use the LVT delay
       cells. The flow times as sign-off does (same extraction,
       parasitics read before the constraints), and the ECO margin is the
       1 ps gap that remains.
     - ``runs/hold_cells.rst``: hold cells by class before and after, and the
       measured gap. ``make own-clock`` holds the SRAM lead to its band.
   * - DR-21
     - medium
     - Both modes held ``scan_en`` by case analysis, so its tree of 11,249
       pins was timed in neither, and a short path from the port to a scan
       enable pin could break hold in shift unseen.
     - The shift mode times ``scan_en`` as a tester input with the shift
       budget, its paths to the fabric chain bounded as a crossing. The flow
       repairs its hold.
     - Sign-off ``slack``, ``constrained`` and ``exceptions`` in shift mode;
       ``runs/hold_cells.rst`` gives the tree's arrival and slew at SS.
   * - DR-22
     - low
     - The lanes' clock gates were RVT cells in an LVT tree, so the lane
       branches would scale differently from the rest of the tree between SS
       and FF.
     - The clock gate wrapper names the LVT gate.
     - ``make own-vt`` (no RVT cell left), and the gating bench
       (``make check-gating``) on the new gate.
   * - DR-23
     - low
     - Mutant 104 (lane 0's start held at 1 in the load of ``axis_x``)
       survived the mutation check and was called equivalent by reasoning
       alone.
     - None in the design. The equivalence checker proves from reset that the
       mutant's ``axis_x`` equals the design's whenever a started test reads
       it, and the exit fields of a frame without a start are read only with
       ``exit_valid``, which such a frame never raises. The direct comparison
       of the whole block stays undecided after 30 minutes, so the mutant
       stays a listed survivor.
     - ``make mutant-104`` (with the stuck-at-0 case, which must fail).
   * - DR-24
     - low
     - The layout picture showed macros and wires but not where the units
       sit, so the data flow of the floorplan could not be read against the
       plan.
     - A placement picture with each unit in its own colour, and the worst
       setup and hold paths of the final layout, read against the plan.
     - ``make runs-picture``; ``runs/floorplan_units.rst``.
   * - DR-25
     - low
     - The README gave the sign-off verdict but not each target of the
       specification with its own figure, so a target that nothing measured
       could not be told from one that was met.
     - The README lists every target beside its measured figure and the run
       that made it, apart from the sign-off verdict, with open items listed
       as open.
     - The release run, ``runs/signoff_release.rst``.
   * - DR-26
     - medium
     - The specification puts the stream input stage just inside the west
       column and the output stage just inside the east column, but in
       release 1.0 259 of the 352 ``tri_out_q`` registers stood west of
       x 60 um and none east of 150 um. The full-width crossing then lay
       inside the 500 ps output budget, and the seam figures of the
       integration notes rested on that placement.
     - The flow places each stream pin's port buffer and stage register in a
       10 um strip inside the column of its edge, by query on the stage
       registers, before global placement. The seam is timed directly
       between two abutted copies on the hand-off views.
     - ``make own-floorplan`` (every stage register and port buffer in its
       strip and within 3 um of its pin; bad case ``stream_stage_moved``)
       and ``make own-seam`` (bad case ``seam_late_output``).
   * - DR-27
     - medium
     - The constraints loaded each stream output with 8 fF, while the SS
       view of the same block presented 4.8 to 14.5 fF at a stream input,
       above 8 fF for two thirds of the bits.
     - The port buffers stand beside their pins in the strips, and the load
       is the largest stream input of the views plus the seam, with room for
       the spread between layouts: 13 fF, in both modes' constraints and in
       the sign-off configuration.
     - ``make own-stream-load``, which reads the built views, both
       constraint files, the hand-off constraints and the sign-off
       configuration (bad cases in ``stream_load_over``).
   * - DR-28
     - medium
     - 1,253 of the 2,124 hold cells of release 1.0 sat on input ports. The
       stream and launch registers' clocks came later than the mean, while
       the ports' minimum input delay of 0 counts from the mean, and every
       endpoint that met hold narrowly was padded.
     - The stream input stage and the launch entries have clock trunks of
       their own that clock them before the mean within the bound on port
       registers. Their port buffers are delay cells that cover the clock
       derates and the hold uncertainty. Hold is repaired on global routes
       where it fails and on the extracted layout under 1 ps.
     - Sign-off ``slack`` and ``clocks``; ``runs/hold_cells.rst`` gives the
       cells by class with area, power and worst hold (``make runs-hold``).
   * - DR-29
     - low
     - The specification put the lanes in the centre where the read buses
       meet, while the layout had them against the ray column, with no
       figure to say which was better.
     - Each read bus and the hit bank ports are measured for wire length,
       switching power and worst setup slack. A rule that held the lanes to
       the centre shortened the buses but missed setup at placement, so the
       placer's arrangement stands and the specification says so with the
       figures.
     - ``make runs-buses``; ``runs/floorplan_units.rst``.
   * - DR-30
     - medium
     - The block had no spare cells, so a fault found after tape-out would
       need every mask again.
     - 54 clusters of fifteen tied gates and flops, 1.5% of the cell area,
       near each unit's registers, named for query, mended in metal on M2 to
       M7 and V1 to V6.
     - ``make own-floorplan`` (spare flops off the chains with their inputs
       tied) and ``make runs-spares`` (distance from each unit's registers
       to the nearest cluster; bad case ``spare_missing``).
   * - DR-31
     - low
     - The README's picture showed the macros and the clock net only, so the
       routed layout itself could not be seen.
     - The flow draws the routed layout with its cells and every routing
       layer, and the README shows that picture.
     - ``make finish`` writes ``build/finish/kunene_rti.png``;
       ``runs/layout.png``.
   * - DR-32
     - high
     - Dispatch is cleared in the cycle after the dispatcher issued a test
       into lane 0's operand buffer. The lane takes the test up to 13 cycles
       later, so a flag built from the lanes alone reads idle, a poll
       returns 1, and the ``cull_mode`` write meets a running test.
     - A test is in flight from its issue into the operand buffer
       (``busy``) to its hit write, and the lanes' gate enables, the
       reciprocal's valid stages and the hit update's stages all count. The
       interface says that an issued test still starts.
     - ``idle``: the clear of ``dispatch_enable`` is swept over 40 points
       around the first issues of a warp. After ``STATUS[1]`` reads 1 the
       culling mode changes, no counter moves for 200 cycles, and every
       record is that of the mode its test ran in. ``axi``: ``STATUS``
       reads 0x00000002 with node results queued and dispatch stopped.
   * - DR-33
     - medium
     - Software sets ``dispatch_enable``, then sends the clear and a
       ``STATUS`` read together. AXI4-Lite does not order them, the read
       samples the synchronizer before the core flag has fallen, and
       returns a stale 1 while tests run.
     - The first poll read follows the clear's write response. The
       interface derives the flag's latency both ways and the safe wait.
     - ``idle``: a ``STATUS`` read offered 0 to 7 fabric cycles after a
       set and after a clear, each sorted by the edge that loaded its data.
       Data loaded at edge 2 or earlier must show the old flag and at edge 4
       or later the new one, and the run prints the earliest edge of each
       (``status_set_edge``, ``status_clear_edge``). Three warps then queue
       their node results with dispatch stopped, get a set and a clear 0 to
       2 fabric cycles after the set's response, and a ``STATUS`` read
       offered beside the clear, while the poll after the clear's response
       is held to the same checks.
   * - DR-34
     - high
     - The two new fabric flops are adjacent spare scan flops. With 60 ps of
       fabric hold uncertainty and about 30 ps from clock to QN at FF, each
       hop misses hold by about 35 ps, and the spares hold no delay cell.
     - About 40 ps of delay on each new fabric hop, from spare buffers,
       inverter pairs and gates with a tied input, counted against the
       clusters near the register block, with nothing else between the
       stages.
     - Sign-off hold at FF and SS in both modes on the changed layout, and
       its crossings check (``signoff/kunene_rti_r12.toml``).
   * - DR-35
     - medium
     - The new flops stay off the chains, so a stuck-at fault in the flag or
       its flops passes production test and hangs the driver's poll. The
       spare-cell check also fails on the changed layout, because the used
       spares no longer have tied inputs.
     - The new flops join the chains in metal, or a functional pattern reads
       ``STATUS[1]`` at 0 and 1 and the specification says so. The chains
       would need two more fabric hops with delay that the spares beside the
       register block cannot give, and the pattern was taken instead. The
       spare-cell check takes the list of used spares.
     - ``idle`` on the RTL and, in sign-off, on the routed netlist of
       release 1.2. ``make own-r12`` and ``make runs-spares-r12``, with the
       bad lists ``spare_used_left_out``, ``spare_used_unused`` and
       ``spare_used_unknown``.
   * - DR-36
     - medium
     - The interface told software to change ``CTRL`` only while the block
       was idle, with no test running, but no register showed it. A driver
       could not follow the rule.
     - Release 1.2 adds ``STATUS[1]`` (dispatch stopped, no test in flight)
       to release 1.1's routed layout in metal alone, with spare cells, and
       ``ID`` reads 0x4B520101 for function revision 1.1.
     - ``idle`` and ``axi``, and the sign-off of release 1.2
       (``signoff/kunene_rti_r12.toml``).
   * - DR-37
     - low
     - The hold cell record set release 1.0's hold cells alone against
       release 1.1's hold cells and delay-cell port buffers together, a gain
       of 0.4 uW, while most port buffers of release 1.0 had also become
       delay cells in its hold repair.
     - The port buffers of the same 656 inputs are counted in both releases
       beside the hold cells: together 126.7 um2 and 119.9 uW in release 1.1
       against 189.2 um2 and 301.3 uW in release 1.0.
     - ``make runs-port-buffers`` (bad case ``port_buffer_cut``);
       ``runs/hold_cells.rst``.
   * - DR-38
     - medium
     - The integration notes gave the minimum reset lengths but not what
       the block does from power-up. Every flop powers up unknown, and the
       handshake outputs can show anything before the second edge of their
       clock. A neighbour that samples them at the first edges can take a
       false transfer or credit.
     - The integration notes (Resets, Power-up) say to hold both pins low
       from power-up for the minimum lengths, counted from the first edge of
       the later clock, to ignore the outputs at the first two edges of each
       clock, and from which edge each output is defined. The testbench
       checks the ports from the third edge.
     - Sign-off gate-level simulation of every run from random and all-ones
       starts; ``make own-x-reset``.
   * - DR-39
     - low
     - The scan shift simulation wrote its cell models with Yosys, an open
       tool that ``tools/README.rst`` did not list, for a step that the
       team's synthesis tool serves.
     - The synthesis tool writes the cell models, by the command that the
       tools include names, and ``tools/README.rst`` lists the step. The
       same reading found the scan shift and clock gating benches compiled
       with Verilator directly. They now compile with the simulator's
       Verilator-compatible mode, also named in the tools include.
     - ``make own-scan``, ``make own-x-reset`` and ``make check-gating``,
       each with its bad case.
   * - DR-40
     - medium
     - The specification listed M2 to M7 and V1 to V6 for metal fixes, but
       every spare pin is on M1, so each new connection lands a V1 via on M1
       and adds M1 at the landing. The frozen check of release 1.2, with M1
       among the held layers, failed on 69 such landings.
     - The specification's list is M1 (via landings only), M2 to M7 and V1
       to V6, and the frozen check holds V0, V7 to V9, M8, M9 and Pad.
     - Sign-off ``frozen`` on the release 1.2 layout.
   * - DR-41
     - medium
     - At 0.909 ns against 2.0 ns the core edge moves 182 ps against the
       fabric edge every fabric cycle. A bench that expects a crossing at one
       exact edge, derived from the two periods, fails whenever a bit lands
       just before a destination edge, as it does on silicon and on a
       netlist with delays.
     - *Kunene-RTI interface*, section Crossing latencies, gives each
       crossing as a window of destination edges, one edge wide for each
       synchronizer, and the testbench checks the windows: both resets,
       ``count_enable``, the counter snapshot, ``STATUS[0]`` and, in
       release 1.2, ``STATUS[1]`` and the hit's extra cycles. Each check is
       shown failing on a design whose crossing lies outside its window.
     - The bench runs spread over ratios and phases, on the RTL and in
       sign-off's gate-level runs; ``make sweep``; ``make check-bench-faults``
       with its seven window cases.
   * - DR-42
     - medium
     - A failing case that the sweep finds after the bench is locked for
       the faster grade can never join the twelve runs.
     - Every run of both releases runs at each point of the sweep's grid
       before the lock, and a case that fails there joins the runs. The
       sweep found no design fault on its grid.
     - ``make sweep`` (660 runs of release 1.1 and 720 of release 1.2), run
       by ``make signoff``; ``runs/bench_ratios.rst``.
   * - DR-42, release 2.0
     - medium
     - The bench is locked for the faster grade, but a lane stage added for
       timing at 0.909 ns would move the ``STATUS[1]`` rise and the result
       beats by a cycle, so the locked bench fails or the new latency goes
       unchecked.
     - Release 2.0 adds no stage. Its RTL changes for timing are register
       copies, logic moved between the existing stages and parallel
       compares (``runs/timing_1100.rst``), and every cycle at the ports,
       the ``STATUS[1]`` latencies and the lanes' pipes stay.
     - Release 2.0's sign-off of both configurations with the locked bench
       (``bench`` 16 of 16, the ``idle`` run's set and clear at fabric edge
       4 and the hit's 10 extra core cycles, on the RTL and both netlists);
       ``make sweep`` (720 runs).
   * - DR-43
     - medium
     - Both grades sign off one layout. With one workload at 1.0 ns the
       1,100 MHz activity is 9% low, and with the 1.0 GHz macro power the
       IR check reads a drop about 10% under the real one at 1,100 MHz.
     - Each configuration has its own design description with its own core
       period (``design_1100.json`` at 0.909 ns, ``design.json`` at 1.0 ns),
       so its workload runs at its own clock, and ``make check-grades``
       holds the two equal otherwise. The 1,100 MHz limits count 2.2 mW per
       64x256 macro and 1.1 mW per 128x64.
     - The ``power`` and ``ir`` checks of release 2.0's two sign-offs,
       side by side in ``runs/signoff_release20.rst``.
   * - DR-44
     - low
     - A half period of 454.5 ps rounds to 455 ps at 1 ps precision, so the
       clock runs at 0.910 ns, and times derived from 0.909 ns drift by a
       cycle after about 900 cycles.
     - The bench generates both clocks from whole picoseconds, prints the
       periods it generates and derives every expected time from the edges
       it generated.
     - Bench runs at 0.909 ns in ``design.json`` (``fabric_reset``,
       ``reset_phase``, ``review`` and, in release 1.2, ``idle`` at 0.909 ns
       against 2.1 ns) and in the sweep.
   * - DR-45
     - low
     - A design fault found by the sweep and fixed in a later layout leaves
       ``ID`` at the value of the release before, so a driver cannot tell a
       faulty part from a fixed one.
     - A fix that changes what the ports or registers show raises the
       function revision in ``ID``, and the bench checks the value that the
       interface's register table gives. No design fault was found, so
       ``ID`` stays 0x4B520100 for releases 1.0 and 1.1 and 0x4B520101 for
       release 1.2.
     - ``axi`` and the reset runs read ``ID``.
   * - DR-46
     - medium
     - With only the core period changed (0.99, 0.95 or 0.909 ns), both
       releases' benches failed ``reset_phase``, ``sparse`` and ``idle`` with
       "no read response". The bench's AXI master took a time within 1% of
       a fabric period of a falling edge for the edge itself, so a process
       woken by the core clock just before a falling edge offered a read and
       withdrew it at that edge before any rising edge had sampled it. Every
       run used one ratio and one phase, so no run had shown it.
     - The fabric clock generator records each falling edge before it
       falls, and the master moves only on that recorded edge. The bench
       takes both periods and the phase as plusargs. Off the sweep's grid,
       at 0.4 ns against 3.0 ns and at 4.0 ns against 1.0 ns, the minimum
       reset lengths, derived at 2:1, were short. The specification now
       gives each minimum with a second term in the other clock, which is
       equal at the design's clocks.
     - ``make sweep`` and ``make sweep-ci``, with the bad case
       ``snapshot_ack_pulse`` (an acknowledge held for two core cycles,
       which passes at 1.0 and 2.0 ns and fails where the fabric period
       exceeds two core periods).
   * - DR-47
     - medium
     - The mutant draw with seed 2 caught 25 of 30 mutants on both
       releases, under the bar of 26, and the draw with seed 3 left eight
       survivors. Every survivor lay in release 1.1 logic: staging full bits
       and the free ring, the batch limit and ``warp_ok`` in the compactor,
       rounding and special values in the reciprocal, adders and
       multipliers, one ray bank bit, and ``s_axi_rresp`` changing before
       ``s_axi_rvalid``.
     - New cases (``fp_limits``, ``slot_reuse``, ``held_launch``, written by
       ``tests/cases/gen_edge_cases.py``) and checks (the read response
       holds between responses, at most ten node results leave the queue
       with dispatch stopped), each rule now stated in the interface
       description. Of the survivors left, 97, 99 and 100 are reasoned
       equivalent at the ports, not proved. Mutants 93 and 104 hold a
       lane's start at 1 in the load of one axis register (``axis_y`` of
       lane 1 and ``axis_x`` of lane 0). The equivalence checker proves on a
       view of the lane that the mutated register equals the design's
       whenever a started test reads it. The comparison of the whole block
       stays undecided for both, so they stay listed survivors.
     - ``make mutant-draws`` (seeds 2 and 3 on both releases, run by ``make
       signoff``) and the sign-off's default draw: 30 of 30 in every draw,
       and 19, 19 and 17 of 20 in control logic; ``make
       check-bench-faults`` with ``read_response_early`` and
       ``batch_node_limit_off``. ``make mutant-93`` and ``make
       mutant-104``, each with a stuck-at-0 case that must fail.
   * - DR-48
     - medium
     - On an empty build folder ``make check-bench-faults`` wrote each
       case's log into ``build/sweep/``, which did not exist. The
       redirection failed with exit 1, the exit that a failing case gives,
       so all nine cases "failed" without running and the check passed. CI
       runs it first, so no bad case of the crossing windows had run there.
     - The check makes its folder, reads each case's verdict from the sweep,
       fails a case that did not run, and requires the error line of the
       case's own check (``tests/cases/bench_faults.tsv``). It must also
       reject a patch that changes nothing and a case given another case's
       error line.
     - ``make sweep-ci`` from an empty build folder, with each case's error
       line (``runs/bench_faults.rst``); CI's log of every landing.
   * - DR-49
     - high
     - The clock step took every macro clock pin off the tree and gave it a
       buffer of its own. With the gate in the wrapper, the pin that it
       takes is the gate's output, so every macro would hang ungated, still
       draw 2.96 mW, and the netlist would no longer match the RTL. Hung
       behind the smallest gate instead, a 25 fF pin sees about 187 ps of
       slew at TT and 66 ps more delay at FF, so leads of 40 to 60 ps at FF
       become -26 to -6 ps and about 1,900 macro inputs miss hold.
     - The clock step takes the gates off the tree, keeps their nets to the
       macro pins, places each gate beside its pin and hangs the gate's
       clock input on the tree. Each macro takes the net and the gate size,
       or gate-and-buffer pair, that holds the pin slew and brings the
       estimated lead nearest 50 ps at FF. The routed lead must be at least
       35 ps at FF and at most 120 ps at SS. The aim was 45 ps until a
       routed lead came out 13.8 ps under its estimate, at 28.8 ps. Each
       enable is timed at its gate's own clock pin.
     - ``own-clock`` on the release 2.1 layout (lead at SS and FF and slew
       at TT of each of the ten pins behind its gate), with the bad cases
       ``clock_gate_late`` and ``clock_pin_slow_slew``; the sign-off's
       ``rtl`` and ``equiv`` checks of the final netlist, hold at FF and
       setup at the gate enables in both grades
       (``runs/signoff_release21.rst``); ``make check-gating``, which fails
       on a macro hung on the ungated clock.
   * - DR-50
     - medium
     - The clock step moves the 418 registers of the stream input stage and
       the 476 launch entries by name onto trunks of their own, so a gate in
       front of either group would be bypassed. With the hold multiplexer
       replaced by the gate, ``entry_q`` would load ``launch_data`` in every
       cycle and overwrite a waiting launch. Behind a gate, 15 to 20 ps of
       gate delay at FF must fit in the 24 ps bound of the port registers,
       and the launch gate would be open in more than 99% of cycles.
     - Both port groups stay ungated.
     - The port registers' spread from the mean in the ``clocks`` check of
       both sign-offs; the sign-off's ``rtl`` and ``equiv`` checks; ``make
       check-gating``, which must find exactly the twelve gates of the
       lanes and the macros.
   * - DR-51
     - medium
     - With ``tri_in_valid`` low and ``tri_in_data`` at D, release 2.0
       drives D on ``tri_out_data`` two cycles later. Stream stages that
       load only on valid would hold the last beat instead, so the east
       ports would change in cycles without valid, and a mutant that holds
       such an enable at 1 would change only those cycles, which the locked
       testbench does not look at.
     - The stream stages stay ungated, so every cycle at the ports stays as
       it was.
     - The locked testbench and the comparison of the RTL with the netlist
       in both sign-offs; ``make check-gating`` (twelve gates exactly).
   * - DR-52
     - medium
     - Both clock pins of each 128x64 shared one net, and the one-cycle hit
       compare runs from read data at ``rclk`` to write data at ``wclk``.
       With a gate for each port held only to the lead window, the two pins
       could land on different taps. Release 2.0's leads spread 37.8 ps at
       SS, and a write pin 38 ps ahead of the read pin leaves that path at
       about -5 ps at 0.909 ns.
     - The two gates of a register file hang on one net as equal cells or
       equal gate-and-buffer pairs, in adjacent rows at the same distance
       from their pins. ``own-clock`` holds the skew between the two pins
       of each register file within 5 ps at SS and FF.
     - ``own-clock`` with the bad case ``clock_file_skew``; setup at SS in
       both sign-offs of release 2.1.
   * - DR-53
     - high
     - The footprint holds every pin, but the pins stage left the north and
       south pins to the pin placer, which follows the netlist, so they
       moved with every change of the netlist. Release 2.0 moved 576 of the 655
       from release 1.1's places while its documents said that it kept
       release 1.1's pins, and the layout of ecbf67a, the first of release
       2.1 to pass sign-off, moved 578 more.
       ``own-pins`` held only the stream pins, and ``own-abstract`` compares
       the abstract with its own layout, so no check saw it. A cluster
       routed to the pins of an earlier release would have missed them.
     - The pins stage places the 655 north and south pins from
       ``flow/edge_pins.tsv``, written by ``scripts/edge_pin_table.py``
       from release 2.0's abstract, and stops on a port without a row or a
       row without a port. ``own-pins`` holds each of them in the routed
       layout to its row within 1 nm, on its layer and with its one shape.
     - ``own-pins`` on the release 2.1 layout, with the bad case
       ``edge_pin_moved`` (``launch_valid`` 60 um west); the same check
       passes release 2.0's layout and fails the layout of ecbf67a on 578
       pins (``runs/signoff_release21.rst``).
   * - DR-54
     - high
     - Five of the six layouts of releases 2.0 and 2.1 ended under 6 ps of
       hold at FF (+2.3 to +5.7 ps). The repairs padded far beyond need: on
       an intermediate release 2.1 layout the ECO, asked for two endpoints
       at +0.9 ps, inserted 822 buffers, and on global routes a margin of 0
       padded about 1,000 cells. At 6 ps that padding would reach every
       class and spend setup on the lanes.
     - The cause is the repair's default, which also pads every endpoint
       that meets the margin narrowly. Both repairs now work only on the
       endpoints under the margin (the router hook
       ``repair_hold_misses``). On the routed layout of release 2.1 a repair
       at 7 ps then added 15 cells instead of 829, and on the intermediate
       layout 2 instead of 822.
     - ``make runs-hold`` (hold cells by class and unit, cells per repaired
       endpoint, setup at SS through every hold cell); sign-off setup at SS
       at both grades (``runs/signoff_release22.rst``).
   * - DR-55
     - medium
     - The ECO's comment recorded the flow's hold up to 0.9 ps above
       sign-off's, so a flow aimed at exactly 6.0 ps could read 5.1 ps in
       sign-off. The goal also covers TT, which the flow did not time.
     - Both repairs aim at the settings' hold margin of 7 ps, and the ECO
       fires on the same figure and times SS, TT and FF. On the release 2.2
       layout the flow read +7.1, +12.1 and +22.1 ps and sign-off +7.1,
       +12.1 and +21.7 ps.
     - Sign-off ``goals`` (``hold_slack_ns`` at least 0.006) at both grades.
   * - DR-56
     - medium
     - The worst hold of release 2.1 is a fabric scan hop (``read_word[5]``
       to ``read_word[6]``, +3.1 ps at FF). With 60 ps of hold uncertainty
       on ``s_axi_aclk`` each fabric hop is about 40 ps short with no cell,
       and chain order on chain 7's small north tree gives a few
       picoseconds at most.
     - Fabric hops are a class of their own in the hold record, and each
       hop under 7 ps takes the delay cells that the repair sizes for it
       (130 cells for 65 hops on the release 2.2 layout). Core hops take a
       delay cell too (181 for 165), and the chains were not reordered
       (``runs/signoff_release22.rst``).
     - Sign-off hold at FF in both modes; ``own-scan`` (the shift
       simulation of every chain).
   * - DR-57
     - medium
     - A stream input under 6 ps at FF has no lever left at its cause: the
       port trunk bound of 24 ps binds at SS, and 1.2 ps more lead at FF
       needs about 3.6 ps more at SS.
     - A stream input under the margin takes a delay cell from the repair
       between its port buffer and stage register; the trunk bound is kept.
       On the release 2.2 layout seven triangle inputs took one
       ``HB1xp67`` each, all inside the west strip, with +236.2 ps or more
       of setup at SS at 0.909 ns (``runs/signoff_release22.rst``).
     - ``own-floorplan`` (strips), ``own-seam``, ``own-row-timing``, sign-off
       ``clocks`` and port budgets.
   * - DR-58
     - medium
     - A row script that drives all four copies' clocks from one port lets
       common-path pessimism removal cancel the difference, so the in-copy
       penalty reads about 0 whatever the block's margin.
     - ``own-row-timing`` gives each copy's clocks a branch of its own (a
       BUFx4 and 40 um of M5, 10 ps of declared spread), and its bad case,
       copy 2's branch 4 ps late, fails on the branch and on the seams. The
       6 ps goal stands whatever the row shows.
     - ``own-row-timing`` and its bad case ``row_branch_late``
       (``runs/row_timing.rst``).
   * - DR-59
     - high
     - Warp 2 is loaded and active, warp 5 has 31 of its launches, and the
       producer relaunches warp 2 and then sends warp 5's 32nd launch. The
       launch buffer takes warp 5's launch behind the held one, the
       producer may then send warp 5's node result, and that node result
       waits at the head of the node queue ahead of warp 2's end-of-warp
       node result. Warp 2 never drains and the block stops.
     - ``launch_ready`` falls at the edge that takes a launch into an active
       or draining warp, so no launch is taken behind a held one, and
       rises at the edge after the warp's last result beat. ``ID`` reads
       function revision 1.2.
     - ``make check-control-units``: the ray store's launch contract, the
       failing order, random traffic, and the bad cases
       ``launch_behind_held`` and ``launch_loading_term_off``.
   * - DR-60
     - medium
     - With ``LANES`` = 3 and one test per node result, about 20 node
       results are in flight, but the retire table held 16 whatever the
       lane count. The sparse run gave 4.30 cycles per test against 3.33.
     - The node tag has five bits and the table 32 entries with three
       lanes, and four bits and 16 entries otherwise.
     - ``make check-lanes``: every bench run at one, two and three lanes,
       both rate figures against 10/``LANES``, and the bad case
       ``lanes_tag_short``.
   * - DR-61
     - high
     - ``CTRL`` holds mode 3 and a fabric reset in mid-traffic turns it into
       mode 0 at one fabric edge. Each bit crosses through its own
       synchronizer, so the lanes can see mode 1 or 2 for one core cycle
       and cull a hit that both modes keep.
     - The core takes the two synchronized bits only once they have held
       one value at two core edges, so it sees the old mode or the new one.
     - ``make check-crossing-units``: the register block with a
       synchronizer model whose first stage may keep the old value for one
       more edge, and the bad case ``cull_mode_unfiltered``.
