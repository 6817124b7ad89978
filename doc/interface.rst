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
may separate them. A ray with no hit returns distance ``0x7F800000`` and index
``0xFFFFFFFF``.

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
``launch_ready`` is low while the core domain is in reset, and while a launch
is held for a warp that has not finished draining.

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
     - 0x4B520100
     - block and version number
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
     - [0] the core domain is in reset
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

With ``dispatch_enable`` at 0 the block starts no new tests, and tests in
flight complete. The counters count while ``count_enable`` is 1, wrap at 2^32
and clear only on a core reset. ``TEST_COUNT`` and ``HIT_COUNT`` count a test
when it leaves its lane, ahead of its hit-bank write, so a read taken while
tests are in flight can lead the records. The culling mode and the enables
reach the core through synchronizers, so change them only while the block is
idle.

A write to an unmapped address is ignored and answered with SLVERR. A read of
an unmapped address returns 0 with SLVERR. A write to a read-only register is
ignored and answered with OKAY. Byte strobes select the bytes that are
written.

A counter read takes a snapshot of all four counters in the core domain
through a request and acknowledge handshake, so it takes several fabric
cycles. A read of a counter while the core domain is in reset returns 0.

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
       other order.
   * - A launch into a warp that is active or draining
     - Held, with ``launch_ready`` low, until the warp's last result beat has
       been taken. Launches into other warps wait behind it.
   * - A launch and a test read of one ray bank in one cycle
     - The read goes first and the launch is written a cycle later. Not
       visible at the ports apart from ``launch_ready``.
   * - A triangle beat and a test read of the staging banks in one cycle
     - The beat is written and the read retries. Not visible at the ports.
   * - A hit update and a drain read of the hit banks in one cycle
     - The update reads and the drain waits. Not visible at the ports.
   * - An AXI read and write in the same cycle
     - Both complete, in either order. A read of ``CTRL`` accepted in the same
       cycle as a write to ``CTRL`` returns the value before the write.
   * - A core reset during a launch
     - ``launch_ready`` is low in every cycle of the reset, so no launch is
       taken. Rays already taken are lost with their warp.
   * - A core reset during a result drain
     - ``result_valid`` is low in every cycle of the reset and the rest of
       the warp is not sent. The core must relaunch the warp.
   * - A core reset while beats pass through
     - Every beat still leaves the east edge two cycles later.
   * - A core reset during a counter read
     - The read returns 0.
   * - A fabric reset during an AXI transfer
     - The transfer is dropped. The master resets with the same pin.
   * - A fabric reset alone
     - The counts are kept, and the next counter read returns the live count.
