Kunene-RTI interface
====================

This is what the shader core, traversal and the fabric see of one copy of
Kunene-RTI. It is written so that you can verify the block from its ports. The
function behind the ports is in :doc:`spec`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     - north
     - 
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - north
     - async
     - core reset, active low
   * - ``s_axi_aclk``
     - in
     - 1
     - north
     - 
     - fabric clock, 500 MHz
   * - ``s_axi_aresetn``
     - in
     - 1
     - north
     - async
     - fabric reset, active low
   * - ``tri_in_valid``, ``tri_in_data``
     - in
     - 1, 352
     - west
     - core
     - triangle stream from the west neighbour
   * - ``node_in_valid``, ``node_in_data``
     - in
     - 1, 64
     - west
     - core
     - node-result stream from the west neighbour
   * - ``tri_out_valid``, ``tri_out_data``
     - out
     - 1, 352
     - east
     - core
     - triangle stream to the east neighbour
   * - ``node_out_valid``, ``node_out_data``
     - out
     - 1, 64
     - east
     - core
     - node-result stream to the east neighbour
   * - ``launch_valid``, ``launch_data``
     - in
     - 1, 256
     - south
     - core
     - ray launch
   * - ``launch_ready``
     - out
     - 1
     - south
     - core
     - ray launch
   * - ``result_valid``, ``result_data``, ``result_warp``, ``result_last``
     - out
     - 1, 256, 3, 1
     - south
     - core
     - hit records
   * - ``result_ready``
     - in
     - 1
     - south
     - core
     - hit records
   * - ``credit_tri``, ``credit_node``
     - out
     - 1, 1
     - south
     - core
     - credit pulses
   * - ``core_id``
     - in
     - 6
     - south
     - static
     - this copy's number in the GPU
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 12-bit address, 32-bit data
     - north
     - fabric
     - AXI4-Lite slave without ``PROT``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - north
     - both
     - scan shift; ``scan_en`` must be 0 in functional operation

Every input goes to a register through at most a buffer and the capture logic,
and every output comes from a register. The handshake outputs are also gated
by the synchronized reset of their domain.

Beats
-----

Bit 0 is the least significant bit. Floating-point fields are IEEE binary32.

.. list-table:: Ray (``launch_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0, 63:32, 95:64
     - origin x, y, z
   * - 127:96, 159:128, 191:160
     - shear constants Sx, Sy, Sz
   * - 223:192
     - maximum distance ``tmax``
   * - 225:224, 227:226, 229:228
     - axis indices kx, ky, kz (0, 1, 2 for x, y, z; 3 is taken as 2)
   * - 232:230
     - warp
   * - 237:233
     - lane (ray number in the warp)
   * - 255:238
     - reserved, ignored

.. list-table:: Triangle (``tri_in_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 95:0
     - vertex A (x at 31:0, y at 63:32, z at 95:64)
   * - 191:96
     - vertex B
   * - 287:192
     - vertex C
   * - 319:288
     - triangle index
   * - 325:320
     - staging slot
   * - 331:326
     - core, the copy that captures the beat
   * - 351:332
     - reserved, ignored

.. list-table:: Node result (``node_in_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - core
   * - 8:6
     - warp
   * - 40:9
     - active mask, bit ``i`` for ray lane ``i``
   * - 46:41
     - first staging slot
   * - 51:47
     - triangle count, 0 to 16
   * - 52
     - end of warp
   * - 63:53
     - reserved, ignored

A node result covers the slots ``first`` to ``first + count - 1`` modulo 64.

.. list-table:: Result beat
   :header-rows: 1

   * - Signal or bits
     - Content
   * - ``result_data[64k+31:64k]``
     - distance of ray lane ``4b + k`` of beat ``b`` (k = 0 to 3)
   * - ``result_data[64k+63:64k+32]``
     - triangle index of that ray
   * - ``result_warp``
     - warp
   * - ``result_last``
     - 1 on beat 7, the last of the warp

A warp drains as eight beats, ``b = 0`` to ``7``, in that order. Idle cycles
may separate them. The beats of two warps never interleave. A ray with no hit
returns distance ``0x7F800000`` and index ``0xFFFFFFFF``.

Streams
-------

Both streams pass through every copy of a row. A beat on ``tri_in`` or
``node_in`` leaves on ``tri_out`` or ``node_out`` exactly two ``core_clk``
cycles later, unchanged, whatever its core field and whether or not this copy
is in reset. A beat whose core field equals ``core_id`` is also captured,
unless the copy is in core reset or in the 16 cycles after it.

Credits
-------

The producer keeps one credit count per stream for each copy. It starts at
zero, rises by one for every pulse of ``credit_tri`` or ``credit_node``, and
falls by one for every beat that the producer addresses to this copy. A beat is
sent only with a credit.

After a core reset ends, the copy ignores captured beats for 16 core cycles and
then sends 64 ``credit_tri`` pulses and 8 ``credit_node`` pulses, one every
second cycle on each. Later, a ``credit_node`` pulse follows each node result
that the compactor has taken whole, and one ``credit_tri`` pulse follows each
staging slot freed when its node result retires. Pulses on ``credit_tri`` are
at least two cycles apart.

The producer must follow these rules.

1. Each load of a warp is exactly 32 launches, one for each lane, in any order.
2. Node results of a load are sent only after the 32nd launch of that load has
   been accepted. The last node result of a load has the end-of-warp flag set,
   and exactly one does.
3. Two triangle beats for the same copy are never sent in consecutive cycles.
   The free cycle between them may carry a beat for another copy.
4. Staging slots are filled in ring order, one beat per slot use, and node
   results take their slot ranges in the same order, so that a node result's
   first slot is the previous node result's first slot plus its count.
   After a reset the ring may start at any slot.
5. A node result is sent only once the producer has been granted a triangle
   credit for every slot of its range. Slot uses are counted in ring order
   from the reset: the 64 credits after the reset cover the first 64 uses, and
   each later credit covers the next one. The node result may still go ahead
   of its triangles.
6. From the cycle in which it lowers ``core_rst_n`` until it raises it again,
   the producer holds both credit counts at zero, ignores credit pulses and
   sends no beat addressed to this copy.

Launch and results
------------------

``launch_valid``, ``launch_ready`` and ``result_valid``, ``result_ready`` are
valid/ready handshakes. A transfer happens in a cycle in which both are high.
The sender holds its data while valid is high and ready is low.
``launch_ready`` is low while the core domain is in reset, while the launch
buffer's two entries both hold launches not yet written, and while a launch is
held. A launch into a warp that is active or draining is taken and held until
the warp's last result beat has been taken. ``launch_ready`` falls at the edge
that takes the held launch, so no launch of any warp is taken behind it, and
rises again at the edge after the one that takes the warp's last result beat.

Registers
---------

The registers are 32 bits wide. Bits 1:0 of the address are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B520102
     - [31:16] block number 0x4B52, [15:8] and [7:0] function revision,
       major and minor
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000003
     - [0] ``dispatch_enable``, [1] ``count_enable``, [5:4] ``cull_mode``; other
       bits read 0
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - [0] the core domain is in reset, [1] dispatch stopped and no test in
       flight (release 1.2 onward)
   * - 0x010
     - ``TEST_COUNT``
     - RO
     - 0
     - tests completed
   * - 0x014
     - ``HIT_COUNT``
     - RO
     - 0
     - tests that hit
   * - 0x018
     - ``NODE_COUNT``
     - RO
     - 0
     - node results retired
   * - 0x01C
     - ``RAY_COUNT``
     - RO
     - 0
     - launches accepted

The function revision in ``ID`` changes when what you see at the ports and
registers changes, and a release that changes only the layout keeps it.
Releases 1.0 and 1.1 have function revision 1.0 and read 0x4B520100, and
their ``STATUS[1]`` reads 0. Release 1.2 has function revision 1.1.

With ``dispatch_enable`` at 0 the dispatcher issues no new tests. A test that
it has already issued into a lane's operand buffer still starts, and the
tests in flight complete with their counts and hit records. The counters
count while ``count_enable`` is 1, wrap at 2^32 and clear only on a core
reset. ``TEST_COUNT`` and ``HIT_COUNT`` count a test when it leaves its lane,
ahead of its hit-bank write, so a read taken while tests are in flight can
lead the records. The culling mode and the enables reach the core through
synchronizers, so change ``cull_mode`` and ``count_enable`` only while the
block is idle, which ``STATUS[1]`` shows from release 1.2 (section Idle flag).

While ``dispatch_enable`` is 0, at most ten node results that carry tests
leave the node queue, each returning its ``credit_node`` pulse as usual (the
dispatcher holds two, and each of the compactor's two batches holds the lanes
of at most four). The other node results stay in the queue until dispatch
resumes, and the producer's credits run out.

A write to an unmapped address is ignored and answered with SLVERR. A read of
an unmapped address returns 0 with SLVERR. A write to a read-only register is
ignored and answered with OKAY. Byte strobes select the bytes that are
written.

A counter read takes a snapshot of all four counters in the core domain
through a request and acknowledge handshake, so it takes several fabric
cycles. A read of a counter while the core domain is in reset returns 0.

``s_axi_rdata`` and ``s_axi_rresp`` change only at the fabric edge that raises
``s_axi_rvalid``, and hold their values from one response to the next, also
while ``s_axi_rvalid`` is low. A fabric reset returns ``s_axi_rresp`` to OKAY.

Idle flag
~~~~~~~~~

From release 1.2, ``STATUS[1]`` reads 1 when dispatch is stopped in the core
domain and no test is in flight. The core domain registers this condition on
``core_clk`` as ``idle_state``, which is the synchronized ``dispatch_enable``
low and no test in flight. It reaches the fabric through the two-flop
synchronizer ``u_idle_sync`` and is read through the ``STATUS`` read path.

A test counts as in flight from the cycle after the dispatcher issues it into
an operand buffer until it leaves its lane, for a miss, or writes its hit
record. The operand buffer holds it for at most 15 cycles: its ray and
triangle reads take four cycles, or five when a triangle beat delays the
triangle read, and the lane then takes it at the next start of its 10-cycle
frame. The lane holds it for 41 cycles from its start. A hit then takes 10
more cycles in the reciprocal and the hit update, plus one cycle for each
other lane whose hit the reciprocal takes first, which is at most ``LANES`` -
1 because the lanes start their frames together. Queued node results,
resident rays, staged triangles and warps that drain do not count, so the
flag rises after a clear whatever traffic waits. Once ``STATUS[1]`` reads 1, it stays 1 until
``dispatch_enable`` is set again, because no test can be issued while the
synchronized enable is low.

A write to ``CTRL`` changes ``dispatch_enable_q`` at the fabric edge at which
the write completes, which is also the edge that raises ``s_axi_bvalid``.
This edge is called edge 0 below. ``dispatch_enable`` reaches the core
through a two-flop synchronizer of its own. A read loads its data at the
fabric edge after its address is accepted.

The path has the same length for a clear, which lets the flag rise, and for a
set, which lowers it. A synchronizer flop whose clock edge coincides with a
change of its input can take either value. The earliest figures below assume
that it takes the new value, and the latest figures assume that it keeps the
old one. A core edge that coincides with edge 0 counts as the first core edge
after it.

.. list-table:: ``STATUS[1]`` after a ``CTRL`` write, at 1.0 GHz and 500 MHz
   :header-rows: 1

   * - Step
     - Clock edges
     - Time after edge 0
   * - ``CTRL`` changes and ``s_axi_bvalid`` rises
     - fabric edge 0
     - 0
   * - ``dispatch_enable`` changes in the core
     - second core edge after edge 0
     - 1 to 2 ns
   * - ``idle_state`` follows
     - third core edge after edge 0
     - 2 to 3 ns
   * - ``u_idle_sync`` output follows
     - second fabric edge after the change of ``idle_state``, or the third
       when that change coincides with a fabric edge
     - 4 to 6 ns
   * - Read data shows the change
     - fabric edge 3 at the earliest, edge 4 at the latest
     - 6 to 8 ns

After a clear, ``idle_state`` rises at the third core edge only if no test is
in flight by then. A test that was issued before ``dispatch_enable`` fell in
the core still runs to its lane exit or hit-bank write, and ``idle_state``
rises at the first core edge after the last cycle with a test in flight. From
the stage lengths above, that is at most 56 core edges after the edge at which
the last test issues when the tests in flight miss, and at most 65 +
``LANES`` when one of them hits (66, 67 and 68 for one, two and three lanes).
Read data shows the rise at the latest three fabric edges (6 ns) after that
core edge.

After a set, every read whose data is loaded at fabric edge 4 or later (8 ns)
returns ``STATUS[1]`` at 0. A read loaded at edge 3 or earlier can still
return the 1 from before the set.

Polling after a write to ``CTRL``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

To change ``cull_mode`` or ``count_enable``, clear ``dispatch_enable``, poll
``STATUS`` until bit 1 reads 1, write the new fields with
``dispatch_enable`` still at 0, and then set ``dispatch_enable`` again.

AXI4-Lite does not order a read against a write, so a ``STATUS`` read that is
issued together with the clear can return a 1 from before an earlier set. You
must issue the first poll read after the clear's write response has been
accepted. That poll can be trusted when the set's 0 has reached the read path
before the poll's data is loaded. The set's response is accepted at least one
fabric edge after the set's edge 0, and a read accepted with or after the
clear's response loads its data one fabric edge later. The poll is therefore
safe when the clear's write response is accepted at least two fabric cycles
(4 ns) after the set's write response.

The register block meets this by itself. It takes the next write only after
the previous response has been accepted, and raises ``s_axi_bvalid`` at the
fabric edge after the one at which it has taken both the address and the
data, so two write responses are always at least three fabric cycles (6 ns)
apart. At 1.0 GHz and 500 MHz you need no wait beyond the rule that the first
poll read follows the clear's write response.

With other clocks, the read data follows a change of ``CTRL`` at the latest
at fabric edge floor(3 Tc / Tf) + 3, where Tc and Tf are the core and fabric
periods, and the two responses must be floor(3 Tc / Tf) + 1 fabric cycles
apart. This exceeds the three cycles of the register block only when the
core clock is not faster than the fabric clock. For a core clock of 400 MHz
(2.5 ns), for example, the read data follows at edge 6 (12 ns) and the
responses must be four fabric cycles apart, so you must wait one more fabric
cycle (2 ns) after the clear's write response before the first poll read. The
reference model of release 1.2 derives these figures from the two periods.

The poll's time-out, and what to do when it expires, are given in
*Kunene-RTI integration notes*, section Changing the culling mode.

Idle flag and resets
^^^^^^^^^^^^^^^^^^^^

``idle_state`` and ``u_idle_sync`` have no reset. A core reset clears all
tests in flight, and a fabric reset returns ``CTRL`` to its reset value. In
each case the flag then follows from ``dispatch_enable``.

.. list-table:: ``STATUS`` across the resets, release 1.2 onward
   :header-rows: 1

   * - Reset
     - ``STATUS[1]``
     - ``STATUS`` read
   * - Core reset alone
     - ``CTRL`` keeps its value. Once the reset has cleared the tests in
       flight, ``STATUS[1]`` reads the inverse of ``dispatch_enable``, in the
       reset and after it.
     - 0x00000003 in the reset and 0x00000002 after it with dispatch
       stopped, 0x00000001 and 0x00000000 with dispatch enabled
   * - Fabric reset alone
     - ``CTRL`` returns to 0x00000003, so dispatch is enabled and
       ``STATUS[1]`` reads 0 once the set has crossed. That happens within
       the minimum reset length, and the first read after the reset returns
       0.
     - 0x00000000
   * - Both resets
     - 0, as after a fabric reset
     - 0x00000001 while the core domain is still in reset, 0x00000000
       after it

Crossing latencies
------------------

The two clocks are asynchronous, at any ratio of their periods and at any
phase, so the edge at which a change crosses moves from one crossing to the
next. Each crossing therefore has a window of destination edges, not one
edge. The windows below hold for any pair of periods. A master or a testbench
must accept every edge in a window.

Edges are counted from a change, at time t. Edge 1 of a clock is its first
rising edge at or after t, so an edge that coincides with the change counts as
edge 1, and edge n is the n-th such edge. Edge 0 is the last rising edge
before t. The counting is for the other clock than the one that made the
change: when a register changes at an edge of its own clock, this counting
turns that edge into edges of the other clock. Within one clock, "the next
edge" is the following one.

Every control bit crosses through a two-flop synchronizer, and the counter
snapshot's words are read only under its synchronized acknowledge. A
synchronizer's output follows a change of its
input at edge 2 or edge 3 of its own clock counted from that change. It is
edge 2 when its first stage takes the new value at edge 1, and edge 3 when the
first stage keeps the old value, which it may do when edge 1 coincides with the
change or follows it by less than a setup time. A register clocked by the
destination clock after the synchronizer adds one edge. In simulation without
delays, edge 3 appears only where edge 1 coincides with the change.

.. list-table:: Crossing windows, every release unless marked
   :header-rows: 1

   * - Crossing
     - Change at
     - Follows
     - Seen at the ports
   * - ``core_rst_n`` to the core domain
     - the pin's edge
     - core edge 2 or 3
     - ``launch_ready``, ``result_valid``, ``credit_tri`` and
       ``credit_node`` are low from core edge 3 after the pin falls at the
       latest, and stay low until core edge 2 after it rises at the earliest.
       ``launch_ready`` rises at core edge 3 after the pin rises, or edge 4
       when the synchronizer's first stage keeps the old value
   * - ``s_axi_aresetn`` to the fabric domain
     - the pin's edge
     - fabric edge 2 or 3
     - the AXI ready and valid outputs are low from fabric edge 3 after the
       pin falls at the latest, and stay low until fabric edge 2 after it
       rises at the earliest
   * - ``CTRL`` fields to the core (one synchronizer for each bit)
     - the fabric edge at which the write completes, which raises
       ``s_axi_bvalid``, or at which a fabric reset takes effect (call it W)
     - ``dispatch_enable`` and ``count_enable`` at core edge 2 or 3 after W.
       ``cull_mode`` at core edge 4 or 5 after W, because the core takes its
       two synchronized bits only once they have held one value at two
       edges, so it never shows a mode that ``CTRL`` did not hold
     - with ``count_enable`` changed, a launch taken at core edge 2 after W
       or later is counted by the new value, one taken before W (core edge
       0 or earlier) by the old, and one taken at core edge 1 by either
   * - Counter snapshot request to the core
     - the fabric edge after the one at which the read address is taken (call
       that one A), if the previous counter read's acknowledge is already seen low,
       else the fabric edge after the one at which it is first seen low
     - core edge 2 or 3 after the request rises; the snapshot is loaded and
       the acknowledge rises one core edge later, at core edge 3 or 4 (call
       it S)
     - the word read counts every event counted by the core up to core
       edge S - 1: every launch taken at core edge S - 3 or earlier, and
       no launch taken later
   * - Counter snapshot acknowledge to the fabric
     - core edge S
     - fabric edge 2 or 3 after S
     - ``s_axi_rvalid`` rises, with the word, at fabric edge 3 or 4 after S.
       The request falls at that edge, the acknowledge falls at core edge 3 or
       4 after it, and the fabric side sees it low at fabric edge 2 or 3
       after that
   * - Core reset state (``STATUS[0]``) to the fabric
     - the core edge after the one at which the core domain enters or leaves
       reset (the state is registered once on ``core_clk``)
     - fabric edge 2 or 3 after that core edge
     - a read whose data is loaded after that fabric edge returns the new
       ``STATUS[0]``
   * - Idle flag (``STATUS[1]``), release 1.2 onward
     - ``idle_state`` changes at the core edge after the one at which the
       synchronized ``dispatch_enable`` changes with no test in flight, or
       after the last cycle with a test in flight. After a ``CTRL`` write that is core
       edge 3 or 4 after W
     - fabric edge 2 or 3 after the change of ``idle_state``
     - a read whose data is loaded at fabric edge 2 after the change of
       ``idle_state`` or earlier returns the old flag, and one loaded at
       fabric edge 4 after it or later returns the new flag

A read loads its data at the fabric edge after A, or, for a counter, at the
edge that raises ``s_axi_rvalid``. A hit holds the idle flag 10 core cycles
longer than a miss, in the reciprocal and the hit update, so ``idle_state``
rises 10 core edges later after a single hit than after a single miss that
started at the same core edge. The first read that returns 1 is loaded at
fabric edge 3 or 4 after the rise of ``idle_state``, so the two first reads
differ by 10 core cycles plus less than two fabric cycles either way, and by
less than one fabric cycle either way where no edge of one clock coincides with
an edge of the other.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two hits on one ray, in any cycles
     - The closer hit is kept, and the lower index on equal distances. The
       order of completion does not change the record.
   * - A node result arrives before its triangles
     - Its tests wait for each slot's full bit. The records equal those of any
       other order. A slot's full bit clears when the node result that used
       it retires, so a test of the slot's next use waits for the new
       triangle.
   * - A launch into a warp that is active or draining
     - Taken and held until the warp's last result beat has been taken, as
       section Launch and results gives. No launch is taken behind it, so
       every load whose 32nd launch has been taken can become active, and the
       node queue never waits behind a node result whose load cannot. A
       producer that sends node results in a fixed order must not queue the
       held warp's node results behind those of a load whose launches are not
       all taken.
   * - A launch and a test read of one ray bank in one cycle
     - The read goes first and the launch is written a cycle later. Not
       visible at the ports apart from ``launch_ready``. Each such read can
       hold ``launch_ready`` low for one cycle.
   * - A triangle beat and a test read of the staging banks in one cycle
     - The beat is written and the read retries. Not visible at the ports.
   * - A hit update and a drain read of the hit banks in one cycle
     - The update reads and the drain waits. Not visible at the ports.
   * - An AXI read and write in the same cycle
     - Both complete, in either order. A read of ``CTRL`` accepted in the same
       cycle as a write to ``CTRL`` returns the value before the write.
   * - A ``STATUS`` read raced against a ``CTRL`` write that sets or clears
       ``dispatch_enable`` (release 1.2 onward)
     - AXI4-Lite does not order them. A read whose data is loaded at fabric
       edge 3 or earlier after the write's edge 0 can return ``STATUS[1]``
       from before the write. One loaded at edge 4 or later returns 0 after a
       set, and after a clear it returns 1 once no test is in flight. A poll
       read issued after the clear's write response is safe (section Idle
       flag).
   * - A core reset during a launch
     - ``launch_ready`` is low in every cycle of the reset, so no launch is
       taken. Rays already taken are lost with their warp.
   * - A core reset during a result drain
     - ``result_valid`` is low in every cycle of the reset and the rest of
       the warp is not sent. The core must relaunch the warp.
   * - A core reset while beats pass through
     - Every beat still leaves the east edge two cycles later.
   * - A core reset during a counter read
     - The read returns 0 if, at any fabric edge from the one after A up to
       the one that loads the word, a ``STATUS`` read loaded at that edge
       would return ``STATUS[0]`` = 1, and the word otherwise. The 0 is
       loaded at the first such edge.
   * - A fabric reset during an AXI transfer
     - The transfer is dropped. The master resets with the same pin.
   * - A fabric reset alone
     - The counts are kept, and the next counter read returns the live count.
