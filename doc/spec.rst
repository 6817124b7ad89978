Kunene-RTI specification
========================

Kunene-RTI tests rays against triangles for one shader core of the GPU. The
core launches rays into a store of 256 resident rays (eight warps of 32).
Traversal sends node results, each naming a warp, a mask of its active rays and
a leaf of up to 16 triangles that the triangle stream has written into a
staging buffer. A compactor packs the active rays into batches, two test lanes
run the watertight ray-triangle test in IEEE FP32, a shared reciprocal turns
each hit into a distance, and the hit update keeps the closest hit of every
ray. When a warp's last node result retires, its 32 hit records go back to the
core in lane order.

The block is an ASAP7 hard macro. From release 2.0 one layout is signed off
at two grades, 1.1 GHz and 1.0 GHz. The GPU places 48 copies
in rows of four, and each copy passes both input streams on to its east
neighbour. What you see at the ports and registers is given in
:doc:`interface`. The review of the plan is kept in :doc:`design_review`.

Function
--------

Each ray carries an origin, the shear constants and axis permutation of the
watertight test, and a maximum distance ``tmax``. A test of ray and triangle
gives a hit or a miss. A hit carries the numerator ``T'`` and the denominator
``det'`` of the distance, and the distance is ``t = T' x (1/det')``.
The shear constants and the axis permutation may take any values, and the
test does not assume that ``kz`` names the largest component of the
direction.

A ray's record holds the closest hit seen since the ray was launched, as
``{triangle index, distance}``. A new hit replaces the record when
``{distance[30:0], index}`` of the new hit is smaller, as one unsigned 63-bit
number, than that of the record. Distances are never negative apart from
``-0.0``, so the compare orders hits by distance and then by the lower index.
A ray with no hit returns distance ``+inf`` (``0x7F800000``) and index
``0xFFFFFFFF``.

The result does not depend on the order in which tests complete, because the
compare is a total order on the key. The only exception is two hits with equal
keys and different sign bits of a zero distance, which needs the same triangle
index twice with opposite orientations. The record then keeps the first one
written.

FP32 arithmetic
~~~~~~~~~~~~~~~

Every addition, subtraction and multiplication follows IEEE 754 binary32 with
these rules, which the reference model in ``model/`` implements bit for bit.

* Subnormal inputs are taken as zero of the same sign.
* The result is rounded to nearest, ties to even, with an unbounded exponent.
  If the rounded result's biased exponent is below 1, the result is zero with
  the sign of the exact result. Above 254 it is infinity with that sign.
* An exact zero sum is ``+0``, except that ``(-0) + (-0)`` is ``-0``.
* A product's sign is the exclusive OR of the operands' signs, zero and
  infinity included.
* ``inf - inf``, ``0 x inf`` and every operation with a NaN operand give
  ``0x7FC00000``.
* Comparisons are IEEE ordered comparisons: ``-0`` equals ``+0``, and a NaN
  makes every comparison false.

Watertight test
~~~~~~~~~~~~~~~

The test is the division-free form of the watertight test. Each line below is
one FP32 operation, and the order of the operands is part of the
specification, because it decides the rounding. ``A_``, ``B_`` and ``C_`` are
the vertices translated to the ray origin, and an axis index of 3 is taken as
2.

.. code-block:: text

   A_ = (A.x - O.x, A.y - O.y, A.z - O.z)       likewise B_ and C_
   Ax = A_[kx] - Sx * A_[kz]      Ay = A_[ky] - Sy * A_[kz]
   Bx = B_[kx] - Sx * B_[kz]      By = B_[ky] - Sy * B_[kz]
   Cx = C_[kx] - Sx * C_[kz]      Cy = C_[ky] - Sy * C_[kz]
   U  = Cx * By - Cy * Bx
   V  = Ax * Cy - Ay * Cx
   W  = Bx * Ay - By * Ax
   Az = Sz * A_[kz]     Bz = Sz * B_[kz]     Cz = Sz * C_[kz]
   det = (U + V) + W
   T   = (U * Az + V * Bz) + W * Cz
   det' = |det|
   T'   = T with its sign bit inverted when det is negative
   bound = tmax * det'

That is 19 multiplications and 22 additions or subtractions. The culling mode
comes from the ``CTRL`` register.

.. list-table:: Culling modes
   :header-rows: 1

   * - Mode
     - Name
     - The triangle is culled when
   * - 0, 3
     - none
     - some of U, V, W are below zero and some are above zero
   * - 1
     - back faces
     - any of U, V, W is below zero
   * - 2
     - front faces
     - any of U, V, W is above zero

A test hits when the triangle is not culled and ``det' > 0``, ``T' >= 0`` and
``T' <= bound``. A NaN anywhere therefore gives a miss. Note that this differs
from the published software form of the test, which rejects with the
negated conditions and so takes a NaN determinant as a hit. The test has no
double-precision fallback for edges that evaluate to exactly zero.

Reciprocal
~~~~~~~~~~

The distance needs ``1/det'`` for a positive normal ``det'`` or ``+inf``. The
reciprocal is evaluated without range reduction of the mantissa, from minimax
quadratics over 128 uniform segments in Horner form with fixed-point
coefficients, as the reference document *Elementary Function Evaluation
without Range Reduction* describes (sections "Polynomial approximation" and
"Architecture").

Let ``e`` be the biased exponent of ``det'`` and ``f`` its 23-bit fraction, so
that the mantissa is ``m = 1.f``. The top seven fraction bits ``f[22:16]``
select the segment, and the remaining sixteen bits ``x = f[15:0]`` are the
argument within it. The polynomial approximates ``2^26 x 2/m``.

.. code-block:: text

   t1 = (x * c2) >> 16
   t2 = c1 - t1
   t3 = (x * t2) >> 16
   p  = c0 - t3
   r  = (p + 4) >> 3,  clamped to 2^24 - 1

The result has sign 0, biased exponent ``253 - e`` and fraction ``r[22:0]``.
Three cases are handled apart:

* ``e = 255`` (``det' = +inf``): the reciprocal is ``+0``.
* ``f = 0``: the reciprocal is exact, with biased exponent ``254 - e`` and
  fraction 0.
* A biased exponent below 1 gives ``+0``.

The distance is then one FP32 multiplication ``t = T' x recip`` with the rules
above. ``T' = 0`` gives ``t = 0`` with the sign of ``T'``. A large ``T'`` with a
small ``det'`` can overflow to ``+inf``, which still compares below the no-hit
record of a ray unless its index is ``0xFFFFFFFF``.

The coefficient table is generated by ``scripts/gen_recip_table.py`` from a
Remez fit on each segment, and is listed in :doc:`recip_table`.

Units and pipeline
------------------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Job
   * - ``stream_pipe``
     - Two register stages per stream, the input stage at the west edge and
       the output stage at the east edge, with no reset. Captures the beats
       whose core field equals ``core_id`` from the input stage.
   * - ``node_queue``
     - Eight-entry queue of this copy's node results. An entry is freed, with
       a ``credit_node`` pulse, once the compactor has taken all its lanes.
   * - ``tri_staging``
     - Writes captured triangles at their slot in both staging banks and sets
       the slot's full bit. Frees slots when their node result retires and
       returns one ``credit_tri`` pulse per slot, at most one every second
       cycle.
   * - ``ray_store``
     - Launch capture in a two-entry buffer, the four ray banks and the warp
       states.
   * - ``compactor``
     - Takes the active lanes of queued node results in order and packs them
       into dense batches of eight slots, each holding lanes of at most four
       node results. It takes no node result of a warp that is not active.
   * - ``dispatcher``
     - Issues one test for every batch slot and every triangle of its leaf,
       once the triangle's slot is full, and loads each lane's next operands
       into a one-deep buffer while the lane runs its current test.
   * - ``test_lane``
     - The watertight test, one start every 10 cycles (``LANES`` copies).
   * - ``recip_unit``
     - The shared reciprocal and the distance multiplication, one start per
       cycle with a round-robin grant between lanes.
   * - ``hit_update``
     - Read, compare and write of hit records with forwarding, the two hit
       banks and the 256 record valid bits.
   * - ``retire``
     - Table of node results in flight, indexed by node tag, with 16 entries
       for one or two lanes and 32 for three.
       Retires them in order, frees their staging slots and starts the drain
       of a warp on its end-of-warp node result.
   * - ``drain``
     - Reads a warp's 32 records in lane order and sends them four per beat.
   * - ``axi_regs``
     - AXI4-Lite slave, control register, counters, the idle flag (release
       1.2 onward) and the crossings between the clocks.

Test lane
~~~~~~~~~

A lane holds two FP32 multiply pipes and three FP32 add pipes, each four
stages deep. The 19 multiplications need 19 of the 20 multiply slots and the
22 additions 22 of the 30 add slots in a window of 10 cycles, so a static
modulo schedule with an initiation interval of 10 fits. The longest dependency
chain is eight operations (translate, shear product, shear difference, edge
product, edge difference, the two additions of the determinant and the bound
product), which sets the latency of about 40 cycles, so four tests are in
flight in each lane.

Every lane takes a new test in the same cycle of a 10-cycle frame that starts
when the core reset ends. A start that finds no operands is lost, because the
schedule cannot slip. With two lanes the block therefore sustains at most one
test every 5 cycles, with no slack.

Each lane's datapath registers take a gated clock. The clock gate is enabled in
the cycle in which the lane starts a test and while any of its four slots holds
a test in flight, so an idle lane draws no clock power. ``scan_en`` forces the
gate open, so the lane's registers shift with the rest of their chain. The
gate is an LVT cell, as every other cell of the clock tree is, so that the
lane branches keep their delay ratio to the rest of the tree from SS to FF and
the skew balanced at SS does not open up at FF.

Throughput
~~~~~~~~~~

The dispatcher fills a lane's operand buffer a whole test ahead, with one read
of the ray's bank and one read of both staging banks. A triangle beat takes both
staging banks for a cycle and wins over reads, and the producer leaves at least
one cycle between two triangle beats for the same copy, so at least five of the
ten cycles of a frame are free for the two triangle reads that the lanes need.

The retire table holds a node result from the cycle in which the compactor
takes it until it retires. The worst case for the table is one test per node
result. Such a node result retires 57 to 74 core cycles after it is taken when
it waits behind no other (sparse, idle and review runs of the testbench), so at
one test every 10/``LANES`` cycles up to 8, 15 and 23 node results are in
flight with one, two and three lanes. The table therefore has 16 entries and a
four-bit node tag for one or two lanes, and 32 entries and a five-bit tag for
three. The sparse run sustains one test every 9.98, 4.98 and 3.35 cycles at
``LANES`` = 1, 2 and 3 (``make check-lanes``).

Ordering
~~~~~~~~

A warp is loaded by exactly 32 launches and becomes active when the last one is
written. The compactor takes a node result only when its warp is active. A
launch for a warp that is active or draining is held in the launch buffer
until the warp's drain has sent its last beat, and no launch is taken behind
it. A launch taken behind it could complete a load whose node results would
then wait at the head of the node queue ahead of the held warp's last node
result, which the drain needs. A node result may arrive before its triangles, and a test
waits for its slot's full bit. A test is complete at its hit-bank write for a
hit, or when it leaves the lane for a miss, and node results retire in the
order the compactor took them. The drain of a warp starts when its end-of-warp
node result retires, so every hit of the load has been written by then.

Memories
--------

.. list-table:: Memories
   :header-rows: 1

   * - Macro
     - Instances
     - Use
     - Organization
   * - fakeram7_64x256 (1RW)
     - ``u_ray_bank0`` to ``u_ray_bank3``
     - resident rays, 230 bits used
     - bank ``lane[1:0]``, row ``{warp, lane[4:2]}``
   * - fakeram7_64x256 (1RW)
     - ``u_tri_bank0``, ``u_tri_bank1``
     - triangle staging, 320 bits used
     - row = staging slot, bits 255:0 in bank 0 and 319:256 in bank 1
   * - fakeregfile_128x64 (1R1W)
     - ``u_hit_bank0``, ``u_hit_bank1``
     - hit records ``{index, distance}``
     - bank ``lane[0]``, row ``{warp, lane[4:1]}``

Every macro sits behind a wrapper (``sram_64x256`` and ``regfile_128x64``).
From release 2.1 each wrapper passes the macro's clock through a clock gate
that opens only in cycles with an access: ``ce`` for a 64x256, and ``ren``
for ``rclk`` and ``wen`` for ``wclk`` of a 128x64. ``scan_en`` is every
gate's test enable, so the macros are clocked in every shift cycle.
The simulation models in ``rtl/models`` have the kit's pins, read one cycle
after the address edge, and return the old data when one edge reads and writes
the same row. The kit ships no model that fits.

Ray and staging reads take three cycles from the request: the address is
registered next to the macro, the macro reads, and the read data is registered
next to the macro before it travels. Test reads of a ray bank win over a launch
write, which waits a cycle. A triangle beat wins over a test read of the staging
banks, which retries the next cycle.

The hit update presents the address of a record in cycle 0 and compares the
macro's read data in cycle 1, with the record that was written at the end of
cycle 0 forwarded when it belongs to the same ray. It writes the winner at the
end of cycle 1. The forward is needed because the register file returns old
data when a read and a write of one row share a clock edge. The drain reads the
hit banks in cycles in which the update does not. A valid bit per ray, cleared
at launch and set by a record write, marks the records that hold a hit.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``core_clk``
     - 1.1 GHz (0.909 ns), or 1.0 GHz in the 1,000 MHz grade
     - the whole datapath and every unit but the register file
   * - ``s_axi_aclk``
     - 500 MHz
     - the AXI4-Lite slave and the control register, asynchronous to the core

In the ``shift`` mode both clocks run at 100 MHz from the same tester edge.
``scan_en`` is a tester input there, timed with the shift budget of 5 ns on
each side like the scan ports, so both of its values reach the flops and its
buffer tree is timed. Eight scan chains are stitched in the layout, seven on
``core_clk`` and one on ``s_axi_aclk``, and after the clock tree is built
each chain is stitched again along the leaf buffers, so that most hops stay
under one leaf.

Each reset pin passes through a two-flop synchronizer of its own clock for both
assertion and release. A domain is in reset while its synchronizer's output is
asserted, and every control register takes that output as a synchronous reset.
Datapath registers have no reset. The handshake outputs of the ports
(``launch_ready``, ``result_valid``, ``credit_tri``, ``credit_node``, and the
AXI ready and valid outputs) are gated by the synchronized reset of their
domain, so no port takes or offers a transfer while the logic behind it is in
reset.

A core reset alone clears the warp states, the queues, the retire table, the
full bits, the lanes' valid bits and the counters. The stream stages keep
forwarding beats to the copies east of this one. For 16 core cycles after the
core reset ends the block ignores beats addressed to it, which covers a beat
that was sent just before the reset and was still crossing the row. It then
returns 64 ``credit_tri`` pulses and 8 ``credit_node`` pulses, one every second
cycle.

A fabric reset alone clears the control register to its reset value and the
fabric side of the counter handshake, and leaves the counts alone. A counter
read after it returns the live count.

Each bit of the control register crosses to the core through a synchronizer
of its own. ``cull_mode`` is the one field of two bits, so the core takes it
only once both synchronized bits have held one value at two core edges. A
change of both bits, such as a fabric reset in mid-traffic that turns mode 3
into mode 0, therefore never shows the lanes a mode that neither the old nor
the new value holds.

Idle flag
~~~~~~~~~

From release 1.2, ``STATUS[1]`` reads 1 when dispatch is stopped and no test
is in flight, so that software can change ``cull_mode`` between tests. A
test is in flight from its issue into an operand buffer until it leaves its
lane, for a miss, or writes its hit record. Four units report the stages
that hold such a test, and ``tests_in_flight`` in ``kunene_rti`` is the OR
of their outputs.

.. list-table:: Terms of ``tests_in_flight``
   :header-rows: 1

   * - Unit
     - Output
     - High while
   * - ``dispatcher``
     - ``busy[LANES-1:0]``, the operand-buffer busy register
     - a lane's operand buffer holds an issued test that the lane has not
       taken
   * - ``test_lane``, each lane
     - ``gate_enable``, the clock-gate enable ``start || busy != 4'd0``
     - the lane starts a test or holds one in any of its four slots
   * - ``recip_unit``
     - ``active = |hold_valid | |valid_pipe | upd_valid``
     - a hit waits in a hold register, is in the reciprocal and distance
       pipeline, or is handed to the hit update
   * - ``hit_update``
     - ``active = req_valid | cmp_valid``
     - a hit's record is read or compared, up to its write

``axi_regs`` registers ``idle_state <= ~dispatch_enable & ~tests_in_flight``
on ``core_clk``, where ``dispatch_enable`` is the output of
``u_dispatch_enable_sync``. The register has no reset, because
``tests_in_flight`` is low in a core reset and ``dispatch_enable`` comes from
its own synchronizer. ``sync_2ff u_idle_sync`` takes it to ``idle_seen`` on
``s_axi_aclk``, and ``STATUS`` reads ``{30'd0, idle_seen, core_in_reset}``.
From release 2.0 these three flops are ordinary RTL registers, synthesized
and placed with the rest, and they stand on the scan chains like every other
register (release 1.2 built them from spare cells, off the chains).

Queued node results, resident rays, staged triangles and draining warps do not
count. The sequence of clearing ``dispatch_enable``, polling ``STATUS[1]``,
changing ``cull_mode`` and setting ``dispatch_enable`` therefore always ends.
Once the flag reads 1 it stays 1 until dispatch is enabled again. The flag's
latency in both directions and the safe poll are derived in *Kunene-RTI
interface*, section Idle flag.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum
     - What it must cover
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles, and at least 16 ``core_clk`` cycles plus 8
       ``s_axi_aclk`` cycles
     - the synchronizer and the reset state register (4 core cycles at
       most), the fabric side seeing the core reset through its own
       synchronizer and dropping a pending counter request (4 fabric
       cycles), and the dropped request reaching the core side and lowering
       the acknowledge (4 core cycles), with a margin of two for clock drift
   * - ``s_axi_aresetn``
     - 8 ``s_axi_aclk`` cycles, and at least 6 ``s_axi_aclk`` cycles plus 4
       ``core_clk`` cycles
     - the synchronizer (3 fabric cycles at most), the dropped counter
       request reaching the core side, which then lowers its acknowledge (4
       core cycles), and from release 1.2 the reset value of
       ``dispatch_enable`` reaching the core and the idle flag returning to
       the fabric (4 core cycles and 3 fabric cycles)

At 1.1 GHz the core reset needs 34 ``core_clk`` cycles and at 1.0 GHz 32,
and the fabric reset needs 8 ``s_axi_aclk`` cycles at both grades. The second
term of the core reset is longer whenever the core clock runs faster than
twice the fabric clock, for example 36 core cycles at 0.85 ns against 2.1 ns.

Both resets may be asserted together or apart, in any phase of the other
clock. The credit pulses that the block can send in the two cycles before its
synchronizer asserts are ignored by the producer, because the producer holds
its credit counts at zero from the moment it lowers ``core_rst_n`` until it
raises it again.

Floorplan and clocking
----------------------

The floorplan follows the data flow of the plan. The six 64x256 macros stand in
two columns against the west and east edges with their pins facing the
centre. The west column holds ``u_tri_bank0``, ``u_tri_bank1`` and
``u_ray_bank0`` from north to south, and the east column ``u_ray_bank3``,
``u_ray_bank2`` and ``u_ray_bank1``. The two hit banks sit in the centre near
the south edge, beside the hit update and the drain. The launch and result
registers line the south edge, and the register file sits at the north edge
under the AXI pins.

The lanes, the reciprocal and the hit update are left to the timing-driven
placer, which puts the lanes between the centre and the ray column, the
dispatcher between them and the staging banks, and the hit update at the
south edge around the hit banks. A rule that held the lanes' registers to
the centre (x 70 to 160 um, y 45 to 125 um) shortened the six read buses and
the hit bank ports by 10% and cut their switching power at TT from 80 to
39 uW, 0.05% of the block's power, but the placed block then missed setup at
SS by 60.4 ps, against 47.2 ps of slack without it. The placer's arrangement
therefore stands (``runs/floorplan_units.rst``). Most of the read bus wire is
the bus of ``u_ray_bank0``, which crosses the die to the ray store's bank
select beside the three east banks, where it toggles least.

The stream pins stand in one band on the west and east edges at equal offsets
on M6, over the middle macros, because the macros block M1 to M4. The input
stage sits just inside the west column and the output stage just inside the
east column, so the register-to-register crossing of the full width has a
whole cycle and each side of the block keeps half a period (454.5 ps at
1.1 GHz, 500 ps at 1.0 GHz). Before global
placement the flow finds the stage registers by name and each pin's port
buffer on the pin's net, and places them in a strip 10 um wide inside the
column's halo, the buffer nearest the column and the register beside it, in
a row within 1.5 um of the pin. One side's 418 buffers and 418 registers take
418 x (0.27 + 1.35) = 677 um of row, 3.4 um in each of the 198 rows of the
53.5 um pin band, or 4.0 um with a gap of two sites after each cell, so the
strip leaves room for taps and for rows that take three bits. The port buffers
stay fixed and are kept from repair. Repair and legalization may still move
a register a few rows, so ``make own-floorplan`` holds every stage register
and port buffer to its strip and to within 3 um of its pin.

A stream output drives the stream input of the abutted copy, that is the M6
wire across that copy's macro column and its port buffer. The pins of the two
copies meet at the shared edge, so the seam adds only the two pin shapes of
0.5 um each, about 0.2 fF. The output load of the constraints is the largest
stream input capacitance of the block's own views at any corner plus the
seam, with room for the spread between layouts. Beside the other stream
wires the 38 um M6 run presented up to 11.2 fF in the first layout of this
arrangement, so the load is 11.2 + 0.2 fF with 1.6 fF kept, 13 fF.
``make own-stream-load`` fails where a built view presents more than that
load, so a layout that needs more must raise it.

Signals route on M1 to M7. Every third M7 track is kept free for the cluster's
north-south buses by routing blockages, and the LEF abstract leaves those
tracks free. The power grid uses the M1 and M2 rails, M5 vertical and M6
horizontal straps, and M7 vertical straps on the unreserved tracks as the
block's supply pins. The straps cross the macros so that their M4 supply pins
reach the grid.

The sizes are derived in ``runs/`` from the first synthesis. The outline was
sized on the frozen netlist with scan flops, so that cells and macros fill 52%
of the core, and is fixed at 229.824 x 154.440 um from then on. Later changes
move the utilization, never the outline or the abutment pattern. A column of three macros needs 3 x 46.8 + 2 x 2 = 144.4 um of core
height. If the derived height is less, the third macro of each column moves
to the south edge.

``core_clk`` enters at the north edge, and its tree uses LVT buffers on M5 and
M6. The macro clock gates are taken off the tree while it is built. Each
gate is then placed beside its macro pin, with a buffer behind it where one
is needed, and hung on the tree where the macro's clock is estimated to
lead the registers by 50 ps at FF, the gate's own delay included. Routed
leads have come out up to 14 ps under that estimate, and the own clock
check holds the routed lead to at least 36 ps. The two gates of a
register file take one net and equal cells, so that its read and write pins
stay within 5 ps of each other. The macros ask 50 ps of input hold at every
corner, and the lead covers most of it, less the clock-to-output and wire of
the short register-to-macro paths. On release 2.1's layout the worst macro
input kept 28.1 ps less hold than its pin's lead at FF, so 36 ps of lead
keeps it the 7 ps hold margin. The same tap leads by about twice as much
at SS, which costs setup on the macro inputs, so the lead is held under 120 ps
there; those inputs had 170 ps of setup slack at SS at a 40 ps lead. The lead
also gives read time at the macro outputs, whose 218 ps clock-to-output
leaves their hold safe. The insertion delay must stay within 350 ps at SS,
because neighbours trade streams every cycle. ``s_axi_aclk`` gets a small
tree at the north edge.

The port budgets count from the mean register arrival and the minimum input
delay is 0, so a port register clocked after the mean needs delay on its
input. The stream input stage stands at the west edge and the ray store's
two launch entries near the south edge, both far from the clock pin, and each
group gets a trunk of its own: a buffer in the middle of the group drives
leaf buffers of 24 registers each, and trunk and leaves take the net and
sizes that clock the group's latest register earliest at FF while every one
stays within 24 ps of the mean at both corners, about half of the 45 ps (5%
of the 0.909 ns period) that sign-off allows port registers. The 24 ps bind at SS,
where a group leads by about three times its lead at FF, so both groups come
out only a few picoseconds before the mean at FF.

The input still needs delay, because the budget counts from the early
arrival of the reference register while a port register captures on its
late arrival. At FF the 5% derates on the 150 ps tree put 15 ps between the
two, and with the 10 ps uncertainty and the flop's 6 ps hold time an input
needs about 31 ps from its pin to its register. The port buffer of every
stream and launch data input is therefore a delay cell (``HB4xp67``, 30 to
40 ps at FF) in place of a buffer (12 ps).

Hold is kept at 6 ps or more in every mode and corner, because flat timing
of a row of copies can read hold inside a copy a few picoseconds worse than
the block alone. Both hold repairs, on global routes and on the extracted
layout, aim at a margin of 7 ps, which covers the largest gap seen between
the flow's hold and sign-off's (0.9 ps), and repair only the endpoints under
it. By default the repair also pads the endpoints that meet the margin
narrowly, which cost about 800 cells on each layout. Hold is not repaired on
placement estimates, which read the stream inputs 10 to 20 ps short.

Spare cells
-----------

The block carries spare cells, so that a fault found after tape-out can be
mended by a change of metal and vias alone. The flow adds them after global
placement, before the clock tree, in clusters of fifteen cells.

.. list-table:: Spare cluster
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``SDFHx1_ASAP7_75t_L``
     - 3
     - flops, clocked by ``core_clk``, with ``D``, ``SI`` and ``SE`` tied low
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - gates
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - inverters, and the select inverter of a multiplexer
   * - ``AO22x1_ASAP7_75t_L``
     - 2
     - 2:1 multiplexers with an inverter, or AND-OR gates
   * - ``OAI22x1_ASAP7_75t_L``, ``XOR2x1_ASAP7_75t_L``
     - 1 each
     - gates
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - a buffer for a long new wire
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - ties every input of the cluster low

The kit has no multiplexer cell, so a multiplexer is an AO22 and an inverter.
A cluster takes 2.29 um2. The count follows from 1.5% of the cell area at
placement: 0.015 x 8,298 um2 / 2.29 um2 gives 54 clusters, 810 cells and
124 um2. The clusters are shared among the units by
their register count, one at least for each, and each stands at the median of
an equal slice of its unit's registers, cut along the unit's longer side.
The stream stages' registers are left out, because their strips hold nothing
else.

A spare is named ``spare_NN_KIND_I``, for cluster ``NN``, so that
``get_cells spare_*`` finds every one and ``get_cells spare_07_*`` one
cluster. The tie of a cluster is ``spare_NN_tie_0`` on the net
``spare_NN_tie``. The gates and ties are kept from timing repair. The flops
are not, because the clock tree builder stops at a flop kept from repair, so
their clock pins are on the tree and balanced with the other registers. They
stay off the scan chains, and ``make own-floorplan`` checks that every input
of a spare flop but its clock is tied low.

A metal-only fix cuts a spare's inputs from the tie net and connects them and
its output to the logic on M1 (via landings only), M2 to M7 and the vias V1
to V6. Every spare pin is on M1, so each new connection lands a V1 via on the
pin, and the via's M1 landing is the only M1 that a fix adds. No M1 wire is
drawn. The base layers, V0, the cells' own layouts, the power grid and the
layers above M7 (V7 to V9, M8, M9 and Pad) stay as they are. A fix may also
move a spare flop's clock pin to another leaf net, as release 1.2 moved two
of them to the ``s_axi_aclk`` tree. The list named M2 to M7 and V1 to V6
alone until the sign-off's frozen check of release 1.2 found the M1 landings
(review finding DR-40). ``runs/spare_cells.rst`` gives the distance from
each unit's registers to the nearest cluster.

Releases and function revisions
-------------------------------

The function revision in ``ID`` counts changes of what is seen at the ports
and registers. A release that changes only the layout keeps it.

.. list-table::
   :header-rows: 1

   * - Release
     - Function revision, ``ID``
     - Change
     - Built from
   * - 1.0
     - 1.0, 0x4B520100
     - The first signed-off layout.
     - Its own commit, by ``make signoff``.
   * - 1.1
     - 1.0, 0x4B520100
     - A new layout of the same RTL: stream stages in strips inside the
       macro columns, delay cells as stream and launch port buffers, hold
       repaired where it fails, and the spare clusters.
     - Its own commit, by ``make finish``.
   * - 1.2
     - 1.1, 0x4B520101
     - ``STATUS[1]`` and the new ``ID``, in metal on the routed layout of
       release 1.1, with 37 of its spare cells and no cell added, removed,
       moved or resized.
     - The release 1.1 database and patches of the sources, at its own
       commit.
   * - 2.0
     - 1.1, 0x4B520101
     - Release 1.2's function in the RTL, with the idle flag's flops on the
       scan chains, timed for 1.1 GHz on a new layout in release 1.1's
       outline, stream and supply pins, macro places, power grid and M7
       reservation. The pin placer moved 576 of the north and south pins.
       The same layout is signed off at 1.0 GHz.
     - ``rtl/``, ``tb/``, ``model/`` and ``flow/`` of this repository, by
       ``make finish``.
   * - 2.1
     - 1.1, 0x4B520101
     - Release 2.0's function with a clock gate in front of each SRAM and
       each register file port, enabled by its access, on a new layout in
       the same footprint with every pin at release 2.0's place. Both grades
       are signed off on the one layout.
     - ``rtl/``, ``tb/``, ``model/`` and ``flow/`` of this repository, by
       ``make finish``.
   * - 2.2
     - 1.1, 0x4B520101
     - Release 2.1's RTL and pins on a new layout whose hold repairs keep at
       least 6 ps of hold in every mode and corner at both grades.
     - ``rtl/``, ``tb/``, ``model/`` and ``flow/`` of this repository, by
       ``make finish``.
   * - 2.3
     - 1.2, 0x4B520102
     - Three faults mended in the RTL (DR-59 to DR-61): no launch is taken
       behind a launch held for an active or draining warp, the retire table
       has 32 entries with three lanes, and the core takes ``cull_mode`` only
       once its two bits agree at two edges. New layout with every pin at
       release 2.2's place and the same flow.
     - ``rtl/``, ``tb/``, ``model/`` and ``flow/`` of this repository, by
       ``make finish``.

Release 1.2 was built as a metal-only change, so that parts already made as
release 1.1 could be mended without new base layers. Its patches, the script
that chose and wired the spare cells, and its sign-off configuration stay at
its commit, which the README's Releases table names. Release 2.0 folds the
same function into the sources and builds a new layout, so its base layers
differ from release 1.1's and 1.2's.

A release is rebuilt from a fresh clone of the commit that its release run
signed off, with ``build/`` linked to an empty folder, by ``make signoff``,
and ``SIGNOFF_ARGS=--release`` adds the release bars. The commits after a
release add only its records, documents and report targets and, for release
2.0, the node queue and dispatcher unit bench (``make check-control-units``),
and change no stage of the flow. The repository carries no tags.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit to check out
     - What ``make signoff`` builds and signs off
   * - 1.0
     - 6fb733b
     - release 1.0's layout, views and own checks, then
       ``signoff/kunene_rti.toml``
   * - 1.1
     - 582f07f
     - release 1.1's layout, views and own checks, then
       ``signoff/kunene_rti.toml``
   * - 1.1 and 1.2
     - 13f0efc
     - release 1.1's layout, then the patches and the metal change of
       release 1.2 on it (``eco/``), the own checks of both, the sweeps and
       mutant draws, then ``signoff/kunene_rti.toml`` and
       ``signoff/kunene_rti_r12.toml``
   * - 2.0
     - 7f0e9ee
     - release 2.0's layout, views and own checks, the sweeps and mutant
       draws, then ``signoff/kunene_rti_1100.toml`` and
       ``signoff/kunene_rti.toml``
   * - 2.1
     - 14ed343
     - release 2.1's layout, views and own checks, the sweeps and mutant
       draws, then ``signoff/kunene_rti_1100.toml`` and
       ``signoff/kunene_rti.toml``
   * - 2.2
     - 699af99
     - release 2.2's layout, views and own checks with the flat row, the
       sweeps and mutant draws, then ``signoff/kunene_rti_1100.toml`` and
       ``signoff/kunene_rti.toml``
   * - 2.3
     - a4bc397
     - release 2.3's layout, views and own checks, the sweeps, the lane
       check and mutant draws, then ``signoff/kunene_rti_1100.toml`` and
       ``signoff/kunene_rti.toml``

Commit 13f0efc signed off releases 1.1 and 1.2 again, on their layouts,
with the testbench of the clock-ratio work, and its rebuild gave DEFs equal
byte for byte to those of the release 1.2 run. No earlier release was
rebuilt for release 2.0, 2.1, 2.2 or 2.3.

The sign-off's ``lock`` check compares a clone with the specification's locked
files of today: release 2.3's testbench, which expects ``ID`` 0x4B520102, and
the limits of both grades, with the 1,100 MHz power goal and both hold goals.
At the commits of releases 1.0 to 1.2 ``lock`` fails on
``tb/kunene_rti_tb.sv`` and the missing
``signoff/kunene_rti_1100.limits.toml`` (seen with ``signoff lock`` on a
checkout of 77507b0). At those of releases 2.0 to 2.2 it fails on the
testbench, whose ``ID_VALUE`` is the only difference, at 7f0e9ee also on
``signoff/kunene_rti_1100.limits.toml``, which lacks the power goal of 76.0
mW, and at 14ed343 and earlier also on ``signoff/kunene_rti.limits.toml``,
which lacks the hold goal of 6 ps. These were found by comparing the files,
and ``signoff lock`` was not run on those commits. The layouts, views and
every other check are those of the release runs.
