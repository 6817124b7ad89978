Kunene-RTI integration notes
============================

Kunene-RTI is the ray-triangle batch intersector of one shader core. It is
delivered as an ASAP7 hard macro. Release 2.3 runs ``core_clk`` at 1.1 GHz,
and the same layout serves a 1.0 GHz grade as well. The GPU carries 48
copies in twelve rows of four. The copies of a row abut, and the triangle and
node-result streams pass from each copy to its east neighbour through pins
that meet at the shared edge. The cluster's north-south buses cross the rows
on M7 tracks that the block leaves free. The function behind the ports is
given in *Kunene-RTI specification* and the behaviour at the ports, cycle by
cycle, in *Kunene-RTI interface*.

These notes describe release 2.3. Each table of measured figures names the
run that gave it, by its name in the table of runs. Run
``signoff_release23`` is the release run of each grade's sign-off
configuration on a fresh clone, with the project's own checks on the working
build of the release layout, whose routed DEF and netlist equal the clone's
byte for byte. What changed in earlier releases is given under Releases.

Release 2.3 is signed off at both grades. Its release run on a fresh clone
ended in SIGNOFF PASS for both sign-off configurations, with nothing open.

.. table:: Grades of release 2.3

   =========  ============  ================================  =============================================================
   Grade      ``core_clk``  Sign-off configuration            Hand-off constraints
   =========  ============  ================================  =============================================================
   1,100 MHz  0.909 ns      ``signoff/kunene_rti_1100.toml``  ``kunene_rti_1100.func.{ss,tt,ff}.sdc``, ``kunene_rti.shift.*.sdc``
   1,000 MHz  1.0 ns        ``signoff/kunene_rti.toml``       ``kunene_rti.func.{ss,tt,ff}.sdc``, ``kunene_rti.shift.*.sdc``
   =========  ============  ================================  =============================================================

Use the hand-off constraints of the grade that your cluster runs. The
netlist, SPEF, GDS, abstract and Liberty views are the same for both.

Outline
-------

The block is a rectangle with its origin at the south-west corner of the die.
The core, which holds the standard cell rows, sits 1.728 um inside the west
and east edges and 1.62 um inside the north and south edges.

The die width is a whole number of 1.728 um steps. One step holds 32
placement sites of 0.054 um and 9 periods of the reserved M7 pattern
(0.192 um), so copies placed side by side keep both the site grid and the M7
pattern. The die height is a whole number of 0.54 um steps, which is two rows
of 0.27 um, so the rail order of the rows matches at the north and south
edges. The outline is fixed in the flow's settings, so it stays the same when
the layout is rebuilt.

.. table:: Outline

   ==================  =============================================================
   Figure              Value
   ==================  =============================================================
   Die                 229.824 x 154.440 um (35,494 um2)
   Core                226.368 x 151.200 um, lower-left corner at (1.728, 1.620)
   Die width           133 steps of 1.728 um, 4,256 sites, 1,197 reserved M7 periods
   Die height          286 steps of 0.54 um
   Core rows           560 rows of 4,192 sites
   Row of four copies  919.296 x 154.440 um
   ==================  =============================================================

Place each copy unrotated and unmirrored (R0). The stream pins must face the
neighbours, and the south edge must face the shader core. Give the copies of
all rows the same x positions, or positions that differ by whole 1.728 um
steps, so that the reserved M7 tracks of all rows line up under the
cluster's buses.

Pins
----

The block has 1,491 signal pins and two supply pins. The signal pins lie on
the die edge, 418 on the west edge, 418 on the east edge, 528 on the south
edge and 127 on the north edge. Offsets in the tables below are pin centres
measured from the south-west corner of the die along the edge, as y on the
west and east edges and as x on the north and south edges.

.. table:: Pin shapes

   ===============  =====  ==================================  ========
   Edge             Layer  Depth into the die                  Width
   ===============  =====  ==================================  ========
   West and east    M6     0.5 um                              0.032 um
   North and south  M5     0.084 um (0.5 um for ``core_clk``)  0.024 um
   ===============  =====  ==================================  ========

The stream pins are fixed by the pin script on every second M6 track. The
655 north and south pins are placed from a table of release 2.0's places
(``flow/edge_pins.tsv``), at least 0.096 um apart, with their bits not in
order. Both keep their offsets when the layout is rebuilt, and ``make
own-pins`` fails a routed layout in which any pin is off its place. The
tables below are taken from the routed layout and equal release 2.0's
abstract pin for pin.

.. table:: West and east edges (M6), equal offsets on both edges

   =================  ==================  ====  ==============  ================  =========
   West pins (in)     East pins (out)     Bits  First (um)      Last (um)         Step (um)
   =================  ==================  ====  ==============  ================  =========
   ``tri_in_valid``   ``tri_out_valid``   1     50.576
   ``tri_in_data``    ``tri_out_data``    352   50.704 (bit 0)  95.632 (bit 351)  0.128
   ``node_in_valid``  ``node_out_valid``  1     95.760
   ``node_in_data``   ``node_out_data``   64    95.888 (bit 0)  103.952 (bit 63)  0.128
   =================  ==================  ====  ==============  ================  =========

.. table:: South edge (M5)

   ================  =========  ====  ===============  ===============  =====================
   Port              Direction  Bits  First (um)       Last (um)        Order
   ================  =========  ====  ===============  ===============  =====================
   ``launch_data``   in         256   37.020           114.876          mixed
   ``launch_valid``  in         1     110.364
   ``launch_ready``  out        1     110.556
   ``core_id``       in         6     114.972 (bit 0)  115.452 (bit 5)  rising, 0.096 um step
   ``credit_node``   out        1     115.548
   ``credit_tri``    out        1     115.644
   ``result_data``   out        256   130.524          162.396          mixed
   ``result_last``   out        1     135.324
   ``result_ready``  in         1     135.420
   ``result_valid``  out        1     135.516
   ``result_warp``   out        3     135.612 (bit 0)  135.804 (bit 2)  rising, 0.096 um step
   ================  =========  ====  ===============  ===============  =====================

.. table:: North edge (M5)

   =================  =========  ====  ===============  ===============  ======================
   Port               Direction  Bits  First (um)       Last (um)        Order
   =================  =========  ====  ===============  ===============  ======================
   ``scan_in``        in         8     37.020 (bit 7)   37.692 (bit 0)   falling, 0.096 um step
   ``s_axi_wstrb``    in         4     37.788 (bit 3)   111.900 (bit 0)  falling
   ``s_axi_wdata``    in         32    38.076           192.444          mixed
   ``scan_out``       out        8     106.812          131.676          mixed
   ``s_axi_awaddr``   in         12    108.348          192.636          mixed
   ``s_axi_aresetn``  in         1     109.692
   ``s_axi_awvalid``  in         1     110.364
   ``s_axi_awready``  out        1     110.940
   ``s_axi_bresp``    out        2     111.516 (bit 1)  112.860 (bit 0)  falling, 1.344 um step
   ``s_axi_bready``   in         1     111.804
   ``s_axi_bvalid``   out        1     111.996
   ``s_axi_wvalid``   in         1     112.380
   ``s_axi_wready``   out        1     112.572
   ``s_axi_rresp``    out        2     114.204 (bit 0)  115.452 (bit 1)  rising, 1.248 um step
   ``s_axi_rready``   in         1     114.300
   ``s_axi_rvalid``   out        1     114.396
   ``s_axi_arvalid``  in         1     114.492
   ``s_axi_arready``  out        1     114.588
   ``core_clk``       in         1     114.924
   ``s_axi_araddr``   in         12    115.644          192.828          mixed
   ``s_axi_rdata``    out        32    116.316          130.140          mixed
   ``s_axi_aclk``     in         1     116.604
   ``scan_en``        in         1     124.572
   ``core_rst_n``     in         1     133.404
   =================  =========  ====  ===============  ===============  ======================

.. table:: Supply pins (M7, 0.032 um wide, from y = 1.611 to 152.829 um)

   =======  ======  ============  ===========  ==========
   Net      Straps  First x (um)  Last x (um)  Pitch (um)
   =======  ======  ============  ===========  ==========
   ``VSS``  42      7.184         227.600      5.376
   ``VDD``  42      7.248         227.664      5.376
   =======  ======  ============  ===========  ==========

Abutment and the row
--------------------

Place the four copies of a row side by side with no gap, 229.824 um apart.
Each east stream pin then touches the west pin of the same bit of the next
copy at the shared edge, on the same M6 track, so the streams need no wiring
inside the row. In the cluster netlist, connect ``tri_out_valid``,
``tri_out_data``, ``node_out_valid`` and ``node_out_data`` of each copy to
``tri_in_valid``, ``tri_in_data``, ``node_in_valid`` and ``node_in_data`` of
the copy to its east. The producer drives the west pins of the first copy.
The east stream pins of the last copy can be left unconnected.

Each copy registers the streams at its west edge and again at its east edge,
so a beat leaves a copy two ``core_clk`` cycles after it enters, unchanged.
The delay is the same for all bits, and it holds whatever the beat's core
field and whether or not the copy is in reset. A beat that the producer drives
into the first copy in cycle t reaches the west pins of copy k (k = 0 to 3
from the west) in cycle t + 2k and leaves the row in cycle t + 8. The copy
whose ``core_id`` equals the beat's core field also captures it. Tie
``core_id`` of each copy to a constant, the copy's number in the GPU.

The path from the output register of one copy to the input register of the
next is a whole cycle, with 500 ps on each side of the shared edge. It holds
when both copies see the clock at the same time, as described under Clocks.

``make own-row`` builds a row of four copies from the hand-off views and
checks its seams, as described under Views.

Reserved M7 tracks
------------------

The M7 tracks of the block start 0.016 um from the west edge at a pitch of
0.064 um, 3,591 tracks across the die. The cluster owns every third track,
starting with the first, at x = 0.016 + 0.192 j um for j = 0 to 1,196. The
die width is 1,197 periods of 0.192 um, so in a row of abutted copies the
pattern runs on without a break. Your M7 track grid must have the same pitch,
with a track 0.016 um east of the origin of each copy.

Inside the block, each reserved track carries a routing blockage one wire
wide from the south edge to the north edge. The block's own M7 signal wires
and its supply straps lie on the other two tracks of each period.

In the LEF abstract, the M7 obstruction covers only the block's tracks. Each
reserved track is left open over the full height of the die in a window of
0.096 um centred on the track, which is the wire and its spacing on both
sides. The first window is cut to 0 to 0.064 um by the west edge. The last
0.032 um at the east edge (from x = 229.792 um) is left open as well,
because the spacing of the first reserved track of the copy to the east
reaches that far into the block. A bus on a reserved track must therefore be
a single wire of the least M7 width (0.032 um).

Supply pins and the cluster grid
--------------------------------

The block has one supply domain with the nets ``VDD`` and ``VSS``. Inside,
M1 and M2 rails follow the rows, vertical M5 straps (0.12 um wide) and
horizontal M6 straps (0.288 um wide) form the grid at a pitch of 5.4 um, and
the straps cross the macros to reach their M4 supply bars.

The vertical M7 straps are the block's supply pins (table under Pins). They
sit in pairs on the two free tracks between reserved tracks, ``VSS`` on the
western one and ``VDD`` on the eastern one. They have the least width because
the next allowed width would cover a reserved track. A pair repeats every
5.376 um, which is 28 reserved periods.

Connect the cluster grid with horizontal M8 straps that cross the block and
drop vias onto each M7 strap pin they meet. The M7 straps span the core
height, so any M8 strap over the core crosses all 84 of them. The block's IR
analysis takes both supplies as ideal at all 42 pin shapes of each net, so
your grid must feed all of them. The abstract obstructs M1 to M7 only, and
M8 and above are free over the block.

Clocks
------

The block has two clocks, which are asynchronous to each other:
``core_clk`` at 1.1 GHz, or 1.0 GHz in the 1,000 MHz grade, and
``s_axi_aclk`` at 500 MHz, both at 100 MHz in scan shift. ``core_clk``
drives a tree of LVT buffers on M5 and M6 from the north edge. Each SRAM
clock pin hangs behind a clock gate of its wrapper, which stands beside the
pin and is hung higher in the tree than the register leaves, so that the pin
leads the registers. The macro and lane clock gates are LVT cells too.
``s_axi_aclk`` drives a small tree at the north edge.

Each port budget in the constraints counts from the mean arrival of the port's
clock at the block's register clock pins, not from the clock pin. The SRAM
clock pins and the clock gates are left out of the mean. The constraints
take the register whose arrival lies nearest the mean as the reference of
each budget. A stream output is therefore valid half a period (454.5 ps at
1.1 GHz, 500 ps at 1.0 GHz) before the next clock edge as seen by a register
of mean arrival, and an input may arrive up to half a period after that
edge.

.. table:: Port budgets

   ==============================================================  ==============  ===============  ===============  ===========
   Ports                                                           Clock           Max delay,       Max delay,       Output load
                                                                                   1.1 GHz          1.0 GHz
   ==============================================================  ==============  ===============  ===============  ===========
   ``tri_in_*``, ``node_in_*``, ``tri_out_*``, ``node_out_*``      ``core_clk``    454.5 ps (50%)   500 ps           13 fF
   ``launch_*``, ``result_*``, ``credit_*``, ``core_id``           ``core_clk``    363.6 ps (40%)   400 ps           10 fF
   AXI4-Lite channels                                              ``s_axi_aclk``  1,100 ps         1,100 ps         10 fF
   ``scan_in[6:0]``, ``scan_out[6:0]``                             ``core_clk``    454.5 ps (50%)   500 ps           10 fF
   ``scan_in[7]``, ``scan_out[7]``                                 ``s_axi_aclk``  1,000 ps         1,000 ps         10 fF
   ==============================================================  ==============  ===============  ===============  ===========

The maximum delay is the input and output delay of the constraints. The
minimum input and output delays are 0, and each input is driven by an LVT
``BUFx4`` in the constraints. In the scan shift mode all ports get 5 ns on
each side, ``scan_en`` included.

Each port buffer of the block, the scan ports aside, stands beside its pin
outside the macro halos. On the west and east edges that is a strip just
inside the macro column, which also holds the stream stage registers, so a
stream pin reaches its buffer on an M6 wire of about 38 um across the
column. The stream output load of 13 fF stands for that wire and the buffer
of the abutted neighbour, with room over the largest stream input of the
block's views (README, section Targets), and the seam adds 0.2 fF. The
10 fF loads stand for 50 um of wire and one buffer input, so a south or
north output that is wired further away needs a buffer in the cluster.

The port buffers of the stream and launch data inputs are delay cells
(``HB4xp67``). The minimum input delay of 0 counts from the early arrival of
the reference register, while a port register captures on its late arrival,
and the delay cell covers the clock derates, the hold uncertainty and the
flop's hold time. No stream input needs a hold cell beyond its port buffer
in this layout. The setup slack of the stream inputs at SS is given below.

.. table:: Clock arrival at the register clock pins, run signoff_release23, 1.1 GHz

   ========================================================================  ================  ========  ================
   Figure                                                                    SS                TT        FF
   ========================================================================  ================  ========  ================
   ``core_clk`` mean arrival (insertion delay)                               249.1 ps          181.4 ps  144.1 ps
   ``s_axi_aclk`` mean arrival                                               59.6 ps           44.1 ps   35.3 ps
   ``core_clk`` port registers, largest distance from the mean (2,115)       15.8 ps           13.1 ps   13.6 ps
   ``s_axi_aclk`` port registers, largest distance from the mean (69)        0.3 ps            0.4 ps    0.5 ps
   ``core_clk`` skew between register clock pins, worst corner               34.2 ps
   Macro clock lead over the mean, behind the clock gates (10 pins)          79.2 to 88.0 ps             41.5 to 48.1 ps
   ``wclk`` less ``rclk`` of each register file                              -1.5 and -0.1 ps            -0.6 and -0.1 ps
   Macro clock pin slew                                                                        22.8 to
                                                                                               36.6 ps
   Worst register clock pin slew                                                               35.6 ps
   Worst setup at a clock gate enable (a ray bank's ``ce``)                  +112.9 ps
   ========================================================================  ================  ========  ================

Sign-off allows a port register 5% of the period from the mean, 45.5 ps at
1.1 GHz.

The scan shift mode gives the same arrivals. The specification's limit on the
``core_clk`` insertion delay is 350 ps at SS. The macro clock lead, which
counts the gate and the buffer behind it, is held between 36 ps at FF and
120 ps at SS (specification, section Floorplan and clocking). The macro
figures come from the project's own clock check on the flow's extraction,
and all others from sign-off.

The clock gates change nothing for you at the ports. Each gate's enable
comes from registers inside the block and is timed at the gate's own clock
pin. In shift ``scan_en`` holds every gate open (section Scan chains).

Your clock tree must balance the following at each corner:

* The ``core_clk`` pins of the copies in a row. The copies are identical, so
  equal arrival at their pins gives equal mean arrival inside, which is what
  the stream crossing between neighbours assumes.
* Each copy's mean ``core_clk`` arrival against the registers of the shader
  core and of the stream producer that talk to it. Give the ``core_clk`` pin
  of each copy an insertion delay equal to the mean arrival at the corner at
  which you build the tree.
* Each copy's mean ``s_axi_aclk`` arrival against the fabric's AXI4-Lite
  registers, in the same way.

The two clocks need no relation to each other. The Liberty views carry each
tree as minimum and maximum clock tree path arcs on the clock pin, and their
port arcs count from the pin, so a cluster timed on the Liberty views needs
no further figure.

The slack that the block leaves at its budgets is the margin for the
cluster's skew and wiring. The table gives the worst port slack of each
interface from the own hand-off constraint check, which times the extracted
block under the flow's constraints, one corner a session.

.. table:: Worst port slack by interface, functional mode, run signoff_release23

   ==================  ====================  ====================  ==========
   Ports               Setup at SS, 1.1 GHz  Setup at SS, 1.0 GHz  Hold at FF
   ==================  ====================  ====================  ==========
   Stream inputs       +250.7 ps             +296.2 ps             +6.2 ps
   Stream outputs      +224.7 ps             +270.2 ps             +38.1 ps
   South inputs        +36.6 ps              +91.2 ps              +12.1 ps
   South outputs       +111.2 ps             +165.8 ps             +40.4 ps
   AXI4-Lite inputs    +422.8 ps             +422.8 ps             +7.8 ps
   AXI4-Lite outputs   +500.9 ps             +500.9 ps             +12.9 ps
   ==================  ====================  ====================  ==========

The stream crossing between neighbours is timed directly by ``make
own-seam``, on two abutted copies of the hand-off Liberty views with one
``core_clk`` at both pins, each corner in a session of its own, with
propagated clocks and the uncertainties of the constraints.

.. table:: Stream crossing between abutted copies, run signoff_release23

   ======  =======================  ===========  =======================  ===========
   Corner  Setup, triangle stream,  Hold,        Setup, node stream,      Hold,
           1.1 and 1.0 GHz          triangle     1.1 and 1.0 GHz          node stream
                                    stream
   ======  =======================  ===========  =======================  ===========
   SS      +560.4 ps, +651.4 ps     +147.2 ps    +589.0 ps, +680.0 ps     +153.5 ps
   TT      +643.0 ps, +734.0 ps     +105.4 ps    +670.7 ps, +761.7 ps     +112.0 ps
   FF      +688.0 ps, +779.0 ps     +77.8 ps     +715.2 ps, +806.2 ps     +83.5 ps
   ======  =======================  ===========  =======================  ===========

On the views, a copy's ``core_clk`` may arrive later than that of its west
neighbour by up to the worst hold slack at FF in this table before hold
fails, and earlier by up to the worst setup slack at SS of its grade before
setup fails. The check shows both limits by timing the seam 1 ps inside and
1 ps outside each. Flat timing of the extracted copies reads the seam 10 to
20 ps worse than the views (section Hold margin in a row of four), so take
the late limit as about 63 ps at FF, not 77.8 ps, and keep the skew between
neighbours well inside it. The check also splits the worst setup path at the seam at SS, and
each side stays well inside the half period (454.5 ps at 1.1 GHz) that the
constraints give it:

.. table:: Worst setup path at the seam by side, SS, 1.1 GHz, run signoff_release23

   ===================  ========
   Side                 Takes
   ===================  ========
   Output side          194.5 ps
   Input side           154.1 ps
   ===================  ========

Time the views with propagated clocks. With ideal clocks the clock tree arcs
drop out of both ends of the path and the seam reads more than 100 ps better
than it is.

Resets
------

Both resets are active low and asynchronous. Each pin goes to a two-flop
synchronizer of its own clock for both assertion and release, so you can
assert and release them in any phase of either clock, together or apart. The
constraints bound each reset wire to 1 ns from the pin to its synchronizer
and check no hold on it. While a domain is in reset, its handshake outputs
are held low, so no port takes or offers a transfer.

=================  ==============  ===============================  ===========================================
Reset              Clock           Minimum length                   What the length covers
=================  ==============  ===============================  ===========================================
``core_rst_n``     ``core_clk``    32 ``core_clk`` cycles, and at   the synchronizer, the fabric side seeing the
                                   least 16 ``core_clk`` plus 8     core reset and dropping a pending counter
                                   ``s_axi_aclk`` cycles            request, and that request reaching the core
                                                                    side, with a margin of two for clock drift
``s_axi_aresetn``  ``s_axi_aclk``  8 ``s_axi_aclk`` cycles, and at  the synchronizer, the dropped counter request
                                   least 6 ``s_axi_aclk`` plus 4    reaching the core side and the idle flag
                                   ``core_clk`` cycles              following the reset value of
                                                                    ``dispatch_enable``
=================  ==============  ===============================  ===========================================

Take the longer of the two terms at your clocks.

A core reset alone clears the warp states, the queues, the retire table, the
staging full bits, the lanes' valid bits and the counters. The stream stages
have no reset and keep passing beats to the copies east of the one in reset.
``launch_ready`` and ``result_valid`` stay low, rays already taken are lost
with their warp, and a warp that was draining is cut short and must be
launched again. For 16 core cycles after the reset ends the copy ignores beats
addressed to it, and it then sends 64 ``credit_tri`` and 8 ``credit_node``
pulses, one every second cycle on each. A counter read during a core reset
returns 0, and ``STATUS[0]`` reads 1. ``STATUS[1]`` follows each reset as
*Kunene-RTI interface*, section Idle flag, gives.

A fabric reset alone returns ``CTRL`` to its reset value (``0x00000003``) and
clears the fabric side of the counter handshake. An AXI transfer in progress
is dropped, so the AXI master must be reset with the same pin. The counts are
kept, and the next counter read returns the live count.

Power-up
~~~~~~~~

Every flop powers up in an unknown state, the flops of the synchronizers
included, and the stream stages and the other datapath registers have no
reset. A pin that is low from power-up reaches the output of its
``sync_2ff`` at the second rising edge of its clock, and the control
registers take the synchronous reset at the third edge. The handshake
outputs are gated by the synchronizer's output itself, so they are low from
the second edge and can show anything before it, and a receiver, which
samples a value at the edge after it appears, sees them defined from its
third edge. The testbench checks the ports only once the third edge of each
clock has passed.

Hold both pins low from power-up, with both clocks running, for at least the
lengths in the table above (34 ``core_clk`` cycles at 1.1 GHz and 32 at
1.0 GHz, and 8 ``s_axi_aclk`` cycles at both grades), each counted from the first edge of the clock
that starts later. Cycles before a clock runs do not count, because a
synchronizer moves only on the edges of its clock. Each domain also sees the
other through synchronizers that power up unknown. The ``CTRL`` reset value is
in the fabric registers from the third ``s_axi_aclk`` edge and reaches the
core's copies of ``dispatch_enable`` and ``count_enable`` at most three
``core_clk`` edges later, and of ``cull_mode`` at most five. The core reset reaches ``STATUS[0]``
after three ``core_clk`` edges and then at most three ``s_axi_aclk`` edges. At
the specified frequencies each of these ends within 11 ns of the later clock's
first edge, well inside both minimums. A core reset that ended sooner could
leave ``count_enable`` at 0 for the first launches, which would then not be
counted.

While both pins are low, the neighbours must ignore what they sample at the
first two edges of each clock:

* The shader core ignores ``launch_ready``, ``result_valid`` with its beat,
  and both credit pulses at the first two ``core_clk`` edges. The producer
  ignores credits for the whole reset anyway (rule 6 under Producer rules).
* The AXI master ignores ``s_axi_awready``, ``s_axi_wready``,
  ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` at the first two
  ``s_axi_aclk`` edges. It is reset with the same pin, so it starts no
  transfer then.
* The stream outputs have no reset. The output stage of a copy holds an
  unknown beat until the second ``core_clk`` edge and then passes on what the
  input stage took at the first edge, so unknown beats move east by one copy
  every two cycles. Counted from the edge at which the producer drives
  defined values, copy k of a row (k = 0 to 3 from the west) has defined east
  outputs from edge 2k + 2, and the last unknown beat leaves a row of four at
  edge 8. The copy to the east ignores these beats itself while its own core
  reset is low from power-up. Its captures are gated off from its third edge,
  the reset clears whatever it took before, and the last unknown beat has
  passed long before its 32 cycles end. Hold the core reset of every copy
  in a row low from power-up.

.. table:: Outputs after power-up with both pins low

   ==============================================================  ==================================  ==============================
   Defined from                                                    Value until the reset ends          Outputs
   ==============================================================  ==================================  ==============================
   the second ``core_clk`` edge                                    low                                 ``launch_ready``, ``result_valid``, ``credit_tri``,
                                                                                                       ``credit_node``
   the first beat with ``result_valid`` high                       unknown                             ``result_data``, ``result_last``, ``result_warp``
   the second ``core_clk`` edge after the west inputs are defined  the west inputs, two cycles later   ``tri_out_*``, ``node_out_*``
   the second ``s_axi_aclk`` edge                                  low                                 ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
                                                                                                       ``s_axi_arready``, ``s_axi_rvalid``
   the third ``s_axi_aclk`` edge                                   0 (OKAY)                            ``s_axi_bresp``, ``s_axi_rresp``
   the first read with ``s_axi_rvalid`` high                       unknown                             ``s_axi_rdata``
   in the shift mode only                                          the last flop of each chain, which  ``scan_out``
                                                                   the layout picks
   ==============================================================  ==================================  ==============================

Producer rules
--------------

The stream producer sits at the west end of the row and keeps one credit count
per stream for each copy. A count starts at zero, rises by one for each pulse
on that copy's ``credit_tri`` or ``credit_node``, and falls by one for each
beat that the producer addresses to that copy. A beat is sent only with a
credit. After the pulses that follow a reset, a ``credit_node`` pulse follows
each node result that the compactor has taken whole, and one ``credit_tri``
pulse follows each staging slot that is freed when its node result retires.
Pulses on ``credit_tri`` are at least two cycles apart.

The producer must also keep these rules:

1. Each load of a warp is 32 launches, one for each lane, in any order.
2. The node results of a load are sent only after the 32nd launch of that load
   has been accepted. The last node result of a load has the end-of-warp flag
   set, and no other node result of the load has it.
3. Two triangle beats for the same copy are not sent in consecutive cycles.
   The free cycle between them may carry a beat for another copy.
4. Staging slots are filled in ring order, one beat per slot use, and node
   results take their slot ranges in the same order. A node result's first
   slot is the previous node result's first slot plus its triangle count,
   modulo 64. After a reset the ring may start at any slot.
5. A node result is sent only once the producer has been granted a triangle
   credit for each slot of its range. Slot uses are counted in ring order
   from the reset. The 64 credits after the reset cover the first 64 uses, and
   each later credit covers the next one. The node result may still go ahead
   of its triangles.
6. From the cycle in which it lowers a copy's ``core_rst_n`` until it raises
   it again, the producer holds both of that copy's counts at zero, ignores
   its credit pulses and sends no beat addressed to it.

Rule 6 means that the producer must drive, or at least see, the core reset of
each copy that it feeds. The block can pulse a credit in the two cycles
before its synchronizer asserts, and the producer discards such a pulse
because it ignores pulses for the whole reset. Registers that the cluster adds
on a copy's ``core_rst_n`` and credit wires are harmless while together they
delay a pulse by well under 30 core cycles.

Launches and results use valid/ready handshakes on ``core_clk``. A
transfer happens in a cycle in which valid and ready are both high, and the
sender holds its data while valid is high and ready is low. A launch into a
warp that is still active or draining is taken and held, and no launch is
taken behind it until the warp's last result beat has been taken
(*Kunene-RTI interface*, section Launch and results, gives the edges). If
your producer sends node results in a fixed order, it must therefore not
queue a held warp's node results behind those of a load whose launches are
not all taken. A warp returns as eight beats in
order, four records per beat in lane order, with ``result_warp`` naming the
warp and ``result_last`` high on the eighth. Idle cycles may separate the
beats, whose bit fields *Kunene-RTI interface*, section Beats, gives.

Scan chains
-----------

The layout has eight scan chains, stitched by location. Once the clock trees
are built, each chain is stitched again leaf buffer by leaf buffer, and it
keeps its flops. Each chain starts and ends near the north edge and shifts
its input to its output unchanged. The final order of the flops in each chain
is written to ``build/cts/chain_order.tsv`` and the summary to
``build/stitch/chains.tsv``.

.. table:: Scan chains, run signoff_release23

   ======  ==============  ========================================  ===============================
   Chain   Clock           Flops                                     Ports
   ======  ==============  ========================================  ===============================
   0 to 6  ``core_clk``    1,615 or 1,616 (1,616 in chains 2 and 3)  ``scan_in[n]``, ``scan_out[n]``
   7       ``s_axi_aclk``  80                                        ``scan_in[7]``, ``scan_out[7]``
   all                     11,387
   ======  ==============  ========================================  ===============================

In shift, ``scan_en`` is high and both clocks run at 100 MHz from the same
tester edge. The tester drives the scan inputs and strobes the scan outputs
half a shift cycle from the clock edge. It drives ``scan_en`` in the same way,
and the shift constraints time ``scan_en`` on ``core_clk``. Its paths to the
80 flops of chain 7 are bounded to one shift period instead, because the
tester starts both shift clocks together. ``scan_en`` is the test enable of
every clock gate. It holds the lanes' gates open, so that their registers
shift with their chain, and the ten macro clock gates, so that the macros are
clocked in every shift cycle. A full load takes as many shift cycles as the
longest chain has flops, about 16 us at 100 MHz. Each two-flop synchronizer
keeps its second stage right after its first in the chain, so no chain ends on
a first stage. ``scan_en`` must be 0 in functional operation.

The three flops of the idle flag are ordinary registers on the chains:
``idle_state`` on chain 1, and the two stages of its synchronizer next to
each other on chain 7, so scan covers them. This functional pattern makes a
quick check of the flag on a part, with both resets ended and both clocks
running at their specified frequencies:

1. Read ``STATUS``, which must return 0x00000000.
2. Write ``CTRL`` with 0x00000002, then read ``STATUS`` until it returns
   0x00000002, for at most 1 us.
3. Write ``CTRL`` with 0x00000003, then read ``STATUS`` no sooner than 8 ns
   after the write response. It must return 0x00000000.

The testbench's ``idle`` run contains this pattern, and sign-off also runs it
on the routed netlist.

Clock-domain crossings
----------------------

No port crosses between the clocks. Each port belongs to one clock, as listed
in *Kunene-RTI interface*, section Ports. All crossings sit inside the
AXI4-Lite slave:

=======================================================================  ==============  ================================================================================================
Signals                                                                  Direction       Scheme
=======================================================================  ==============  ================================================================================================
``CTRL`` fields ``dispatch_enable``, ``count_enable`` and ``cull_mode``  fabric to core  a two-flop synchronizer for each bit
Counter snapshot request and acknowledge                                 both ways       a two-flop synchronizer in each direction
Core reset state (``STATUS[0]``)                                         core to fabric  a two-flop synchronizer
Idle flag (``STATUS[1]``)                                                core to fabric  registered once on ``core_clk`` (``idle_state``), then a two-flop synchronizer on ``s_axi_aclk``
Counter snapshot, four words of 32 bits                                  core to fabric  held still under the synchronized acknowledge, loaded only then
=======================================================================  ==============  ================================================================================================

The constraints bound each direction to one core period of the grade and
check no hold. The sign-off's crossing check searches both modes and lists
every crossing with a reason (count under What was checked and what was
not), the idle flag's core register by its name, ``u_axi_regs.idle_state``.
It takes ``scan_en`` as 0, so paths along the scan chains are not searched.

The core takes the two ``cull_mode`` bits only once both have held one value
at two core edges, so a write or a fabric reset that changes both bits never
shows the lanes a mode that ``CTRL`` did not hold. Tests in flight can still
see either the old or the new mode, so change ``cull_mode`` only while the
block is idle, as the next section describes. A counter read takes a snapshot of
all four counters through the handshake, so it takes several fabric cycles.

The clocks may run at any ratio and phase. Each crossing follows within a
window of destination edges, which *Kunene-RTI interface*, section Crossing
latencies, gives for any pair of periods, and your logic must accept every
edge of a window. The testbench checks the windows in runs at several ratios
and phases, and ``make sweep`` runs every run at core periods of 0.85 to
1.05 ns, both grades' periods among them, against fabric periods of 1.9 to
2.1 ns. The sweep found no fault of the design. Release 2.3 mends three
faults that no run of the sweep reaches, and every earlier release carries
them:

.. table:: Faults mended in release 2.3

   ================================  ================================================  ==============================================
   Fault                             Failing case                                      With an earlier release
   ================================  ================================================  ==============================================
   The block stops after a relaunch  A launch into an active warp is held, a launch    Launch a warp again only after its last
                                     of another warp that completes a load is taken    result beat has been taken
                                     behind it, and that load's node result reaches
                                     the block ahead of the held warp's last one
   A hit lost after a fabric reset   ``cull_mode`` 3 in mid-traffic, then a fabric     Write ``cull_mode`` 0, not 3, for no culling,
                                     reset: the two bits can reach the core a cycle    so that a fabric reset leaves the mode as it
                                     apart, and a test sees mode 1 or 2                is
   Three lanes under their rate      RTL built with ``LANES`` = 3 and one test per     None needed for the released layouts, which
                                     node result: the retire table held 16 node        have two lanes
                                     results, and the rate fell to one test in 4.3
                                     cycles against 3.33
   ================================  ================================================  ==============================================

Changing the culling mode
-------------------------

From release 1.2 (``ID`` reads 0x4B520101 or later), ``STATUS[1]`` shows when the
block is idle. Change ``cull_mode`` or ``count_enable`` with this sequence:

1. Write ``CTRL`` with ``dispatch_enable`` at 0 and the other fields as they
   are, and wait for the write response.
2. Once the response has been accepted, read ``STATUS`` until bit 1 reads 1.
   Give up after 1 us.
3. Write ``CTRL`` with the new fields and ``dispatch_enable`` still at 0.
4. Write ``CTRL`` with the same fields and ``dispatch_enable`` at 1.

The time-out follows from the flag's latency (*Kunene-RTI interface*, section
Idle flag): the flag reads 1 at most 76 ns after the clear's response at
1.0 GHz and 70 ns at 1.1 GHz.
No port can hold a test in flight for longer, because an operand read loses at
most one cycle to each triangle beat and the hit update takes the hit banks
ahead of the drain, whatever ``result_ready`` does. A time-out of 1 us (500
fabric cycles) is more than ten times that bound and leaves room for the read
latency of your interconnect. Count it in time or in fabric cycles, not in
reads.

A poll that times out means that the core clock has stopped or that the
block is faulty. Leave ``cull_mode`` as it is. With the core clock stopped, a
counter read is not answered until the clock runs again, so report the
``STATUS`` value alone, and reset the core domain once its clock runs, with
the producer rules of a core reset. The reset clears all tests in flight and
keeps ``CTRL``. ``STATUS[1]`` then reads 1, and you can go on with step 3.
Warps that were loaded are lost in the reset and must be launched again.

Releases 1.0 and 1.1 (``ID`` reads 0x4B520100) have no idle flag, and their
``STATUS[1]`` reads 0, and the poll would always time out. With these
releases, change ``CTRL`` only when all warps that the core launched into the
copy have returned their last result beat.

Power and IR drop
-----------------

Power was measured at TT in the functional mode on the sustained workload run
of the testbench, at each grade's own period. That run keeps both lanes busy
at one test every 5 cycles. The static IR analysis took each cell's power
from that run, with 2.2 mW for each 64x256 macro and 1.1 mW for each 128x64
macro at 1.1 GHz (2.0 and 1.0 mW at 1.0 GHz) added to the power of its
timing view, and both supplies ideal at the M7 pins.

.. table:: Power and IR drop, run signoff_release23

   =========================================================================  ==============================  ==============================
   Figure                                                                     1.1 GHz                         1.0 GHz
   =========================================================================  ==============================  ==============================
   Total power at TT, workload                                                56.57 mW                        51.58 mW
   of it in the SRAM macros (estimate)                                        18.53 mW                        16.94 mW
   of it in the clock network                                                 7.46 mW                         6.80 mW
   of it leakage                                                              1.13 mW                         1.13 mW
   Energy per test (power x 5.0 cycles x period)                              257 pJ                          258 pJ
   48 copies at that activity                                                 2.72 W                          2.48 W
   Static IR drop, ``VDD``, worst at a ``core_clk`` leaf buffer (42.8, 81.3)  0.38% (2.68 mV)                 0.35% (2.44 mV)
   Static IR drop, ``VSS``, worst at a stream input buffer (37.4, 74.5)       0.40% (2.82 mV)                 0.37% (2.57 mV)
   Left for the cluster grid within 2% per rail                               1.62% on ``VDD``, 1.60% on      1.65% on ``VDD``, 1.63% on
                                                                              ``VSS``                         ``VSS``
   =========================================================================  ==============================  ==============================

The macro figure is the fixed power above plus the power of the macros'
timing views, which charge 1.345 pJ on every clock edge. Behind their clock
gates the macros see an edge only in a cycle with an access, and the views
charge nothing in the other cycles. A compiled SRAM that stops its own clock
when it is not enabled would draw less than its view when ungated and gain
less from the gates, so plan the cluster's power from the memory that you
use. The worst drops lie in the west stream strip beside the macro column,
at a ``core_clk`` leaf buffer and at a stream input buffer, and they rest on
the same views.

The drop in the cluster grid adds to the block's drop, so the cluster has
only what the block leaves of the specification's 2% per rail.

Hold margin in a row of four
----------------------------

Hold inside a block can read worse in flat timing of a row than in the
block timed alone, so the block keeps at least 6 ps of hold in every mode and
corner at both grades. Its flow repairs hold to 7 ps, which covers the gap
between the flow's timing and sign-off's, at the endpoints under it alone.

.. table:: Hold in the block alone, run signoff_release23

   =============================  =====================================================================
   Figure                         Value
   =============================  =====================================================================
   Worst hold at FF, both modes   +6.2 ps, from ``tri_in_valid`` to ``u_stream_pipe.tri_in_valid_q``
   Worst hold at TT and SS        +8.8 ps and +12.3 ps
   Hold cells                     906, sorted by class and unit in the run's record
   =============================  =====================================================================

``make own-row-timing`` times four copies flat as you abut them: each
copy's final netlist with its extracted SPEF under its instance path, the
stream outputs of each copy driving the next copy's inputs, and every other
port a row port under the block's constraints. Each copy takes ``core_clk``
and ``s_axi_aclk`` through a cluster branch of its own, a ``BUFx4`` and
40 um of M5, with 10 ps of latency spread between neighbours.

.. table:: Row of four timed flat, run signoff_release23

   ========================================  ===================================================
   Figure                                    Value
   ========================================  ===================================================
   Hold inside each copy, FF, TT and SS      +7.10, +8.63 and +12.35 ps
   Largest penalty against the block alone   0.19 ps of hold (TT), under 0.01 ps of setup
   Seam hold at FF, worst                    +52.8 ps with 10 ps of spread between neighbours
   Seam setup at SS, 1.1 GHz, worst          +522.4 ps
   Slew at a copy's clock root, SS to FF     62 to 42 ps in the row, 32 to 19 ps in the block
                                             alone
   ========================================  ===================================================

A penalty inside a copy would come from its clock pin, and the row shows
none: the branch is common to every path inside the copy, so common-path
pessimism removal takes it off, and the slower slew at the clock root moves
only delay that both ends share. Drive each copy's ``core_clk`` and
``s_axi_aclk`` pins with at least a ``BUFx4`` through no more than about
40 um of M5, and keep the latency spread between neighbours within 10 ps, as
the row does. The seams keep wide margins but read 10 to 20 ps worse flat
than on the views (section Clocks), a gap traced only in part.

Views
-----

``make views`` writes the hand-off set into ``build/handoff`` from the routed
database. It builds the routed database first if it is out of date, so ``make
finish views`` in a clean checkout runs the whole flow. Each Liberty view is
written in a separate session at its corner, from the routed database with the
flow's SPEF and the functional constraints.

The hand-off constraints are written for each grade's functional mode and
for the shift mode at each corner, again in a session of its own. They are
the flow's constraints with the core period, the port budgets derived from
it and the reference arrival of the port budgets written out as numbers.
The shift constraints do not depend on the core period, so one set serves
both grades. The late arrival of the reference register is added to each
maximum input delay and the early one to each minimum input delay, and each
output delay also keeps the clock pessimism credit that its register shares
with the reference. The files therefore need no sign-off installation, but
they hold for this layout at their own corner only, and they time the clocks
as propagated through the block's own tree in the hand-off netlist and SPEF.

.. table:: Reference arrival in the hand-off constraints, run signoff_release23

   ==============  ===================  ===================  ===================
   Clock           SS, early and late   TT, early and late   FF, early and late
   ==============  ===================  ===================  ===================
   ``core_clk``    229.1 and 267.6 ps   166.5 and 195.9 ps   132.6 and 155.3 ps
   ``s_axi_aclk``  55.0 and 64.3 ps     40.8 and 47.4 ps     32.8 and 37.8 ps
   ==============  ===================  ===================  ===================

The arrivals are the same at both grades, and only the budgets added to
them differ.

The LEF, the three Liberty views and the nine hand-off SDCs are also kept in
the repository under ``views/``. ``make update-views`` copies them there from
``build/handoff``, and sign-off compares the committed copies with a fresh
build. The Liberty views are timed at 0.909 ns; written at 1.0 ns they come
out the same, so they serve both grades.

======================================  ==================================  ==========  ==================================================  ========================
View                                    File in ``build/handoff``           Kept in     Rebuilt by                                          Check
                                                                            ``views/``
======================================  ==================================  ==========  ==================================================  ========================
GDS                                     ``kunene_rti.gds``                  no          ``make finish``                                     sign-off DRC and LVS
LEF abstract                            ``kunene_rti.lef``                  yes         ``make build/handoff/kunene_rti.lef``               ``make own-abstract``
Liberty at SS, TT and FF                ``kunene_rti_ss.lib``,              yes         ``make build/handoff/kunene_rti_ss.lib`` (likewise  ``make own-liberty``
                                        ``kunene_rti_tt.lib``,                          ``_tt``, ``_ff``)
                                        ``kunene_rti_ff.lib``
Netlist                                 ``kunene_rti.v``                    no          ``make finish``                                     sign-off equivalence and
                                                                                                                                            gate-level simulation
SPEF                                    ``kunene_rti.spef``                 no          ``make finish``
SDC, ``func`` at 1.1 GHz                ``kunene_rti_1100.func.ss.sdc`` to  yes         ``make build/handoff/kunene_rti_1100.func.ss.sdc``  ``make own-handoff-sdc``
                                        ``kunene_rti_1100.func.ff.sdc``                 (likewise each corner)
                                        (SS, TT and FF)
SDC, ``func`` at 1.0 GHz and ``shift``  ``kunene_rti.func.ss.sdc`` to       yes         ``make build/handoff/kunene_rti.func.ss.sdc``       ``make own-handoff-sdc``
                                        ``kunene_rti.shift.ff.sdc`` (SS,                (likewise each mode and corner)
                                        TT and FF)
======================================  ==================================  ==========  ==================================================  ========================

The netlist holds the scan chains, the clock trees, the ten macro clock
gates, the hold cells and the spare cells of the release layout. The SPEF is
the flow's own extraction with the kit's one set of RC rules and the
platform's via resistances, the same rules that sign-off extracts with at
every corner.

The project's own checks compare each view with the routed block.

.. table:: Checks of the views, run signoff_release23

   ========================  ========================================================  ============================================================
   Check                     What it compares                                          Result
   ========================  ========================================================  ============================================================
   ``make own-abstract``     The LEF against the routed DEF: every signal pin by       pass, 1,491 signal pins, 418 stream pin pairs, 1,197 of
                             edge, layer, offset and size, the west and east stream    1,197 reserved tracks open, 42 shapes each of ``VDD`` and
                             pins at equal offsets, the supply pins, and an M7         ``VSS``
                             obstruction that leaves every reserved track and its
                             spacing open, the first track of the east neighbour
                             included
   ``make own-liberty``      Every port arc of the SS, TT and FF views against the     pass, 5,736 arcs at each corner and point, at 0.909 ns and
                             extracted block, at the driver and load of the            at 1.0 ns, largest difference 3.6 ps
                             constraints and at two more table points, within the
                             specification's 10 ps
   ``make own-handoff-sdc``  Port slacks of a fresh session on the hand-off netlist,   pass, 1,491 ports in each grade's functional mode and in
                             SPEF, libraries and constraints against those of the      shift at each corner, largest difference 0.001 ps
                             flow's constraints, within 1 ps
   ``make own-row``          Four copies abutted from the hand-off GDS and LEF:        pass, 418 of 418 stream pin pairs at each of the three
                             stream pins, rails, straps and reserved tracks at each    seams, rails and straps continuous, none of 4,788 reserved
                             seam, and the kit's DRC deck on a 10 um window around     tracks used, no marker of a judged rule at a seam
                             each seam                                                 (``runs/row_of_four.rst``)
   ========================  ========================================================  ============================================================

The checks ``make own-stream-load`` and ``make own-seam``, which also read
the views, are described under Clocks.

Metal-only fixes
----------------

The block carries 54 clusters of spare cells for a fix after tape-out, each
with three scan flops on ``core_clk``, ten gates and a buffer, their inputs
tied low (specification, section Spare cells). A fix of the block changes
only the signal routing inside its outline: M2 to M7 with the vias V1 to V6,
and M1 only at the landing of each new V1 via on a spare's M1 pin. The pins,
the supply straps, the obstructions of the abstract and the reserved M7
tracks stay as they are, so the cluster needs no change for it, though the
block's timing views and netlist are issued again with the fix. Every
cluster of release 2.3 is unused.

Releases
--------

``ID`` holds the function revision, which changes only with the ports and
registers. Each release is named by the commit of its release run (README,
section Releases), and the views of a release stay at its commit.

=======  ==========  =======================================================  ==================================================
Release  ``ID``      What changed                                             Abstract
=======  ==========  =======================================================  ==================================================
1.0      0x4B520100  The first signed-off layout, at 1.0 GHz.                 the first
1.1      0x4B520100  A new layout of the same RTL: stream stages in strips    new, with release 1.1's outline, stream pins and
                     inside the macro columns, delay cells as stream and      M7 pattern, which every later release keeps; not
                     launch port buffers, hold repaired where it fails, and   compared pin by pin with release 1.0's
                     the 54 spare clusters.
1.2      0x4B520101  ``STATUS[1]`` and the new ``ID``, a metal-only fix of    unchanged from release 1.1
                     release 1.1 with 37 of its 810 spare cells and no cell
                     added, removed, moved or resized.
2.0      0x4B520101  Release 1.2's function in the RTL, with the idle flag's  changed: the pin placer moved 576 of the 655 north
                     flops on the scan chains, timed for 1.1 GHz on a new     and south pins from release 1.1's places; stream
                     layout, and signed off at 1.0 GHz as well.               and supply pins unchanged
2.1      0x4B520101  A clock gate in front of each SRAM and each register     unchanged from release 2.0, pin for pin; the north
                     file port, enabled by its access, which cuts the power   and south pins are now placed from a table of
                     at 1.1 GHz by about a third, on a new layout. Cells,     release 2.0's places
                     clock trees, scan chains and timing views are new.
2.2      0x4B520101  At least 6 ps of hold in every mode and corner, on a     unchanged from release 2.1, pin for pin
                     new layout of release 2.1's RTL. The hold cells, the
                     routing and the timing views are new.
2.3      0x4B520102  Three faults mended in the RTL (DR-59 to DR-61), on a    unchanged from release 2.2, pin for pin, with all
                     new layout made with release 2.2's flow.                 1,493 pins of ``views/kunene_rti.lef`` equal to
                                                                              release 2.2's
=======  ==========  =======================================================  ==================================================

Nothing changed at the ports from release 2.0 to 2.2. Release 2.3 changes
three things that you see there. ``launch_ready`` now falls at the edge that
takes a launch into an active or draining warp, so no launch is taken behind
the held one. A new ``cull_mode`` reaches the lanes at core edge 4 or 5
after the ``CTRL`` write completes or a fabric reset takes effect. ``ID``
reads 0x4B520102. The port budgets, the outline, every pin, the macro
places, the power grid and the reserved M7 tracks stay as they were, so a
cluster floorplan made for release 2.0, 2.1 or 2.2 takes release 2.3
unchanged. If your cluster was made for release 1.1 or 1.2, take the north
and south offsets from the tables under Pins or from the abstract of a 2.x
release, not from release 1.1's.

What was checked and what was not
---------------------------------

The release run of both grades ended in SIGNOFF PASS, with 30 checks
passed each in both modes at SS, TT and FF, and the project's own checks
passed on the same clone, each also failing on its bad case (run
``signoff_release23``).

.. table:: Coverage of some checks, run signoff_release23

   ===============================================  ====================================
   Figure                                           Value
   ===============================================  ====================================
   Crossings found and listed with a reason         138
   DRC windows run                                  74 of the die's 368
   DRC markers not judged                           34,321, in 11 rules
   Equivalence points resting on random cycles      466 of 36,776, on 20,000 cycles
   ===============================================  ====================================

The following limits apply to the result:

* The SRAM macros have typical-only timing views. The constraints derate them
  by 10%, twice the derate of the cells, at all corners. Slacks on paths
  through the macros, the macro power and the IR drop are estimates, and the
  power saving of the macro clock gates rests on the views' clock pin
  energy.
* The kit has no LVS deck. LVS traced the metal and vias of the GDS to the
  cells' pins and extracted no devices. The SRAMs entered DRC and LVS as
  black boxes given by their LEF pins.
* The DRC deck ran on part of the die's windows, and its markers in the
  rules that stock blocks also break were not judged (table above).
* The kit has no antenna rules, so no antenna check ran.
* The locked testbench does not reach the adder's shift clamp for an
  exponent difference above 31 with the second operand the larger, so a
  mutant there (28) survives the draw of the mutant check. The FP unit bench
  (``make check-fp-units``) catches it, outside sign-off, whose mutant check
  runs only the block's own bench.
* Mutant 13, the ray store's test for a loading warp held at 0, survives the
  same draw. The control unit bench (``make check-control-units``) catches
  it, outside sign-off.
* The clock sweep ran on the RTL. The netlists ran the testbench's twelve
  runs, each at its own ratio and phase, from random and all-ones starts.
  Clock pairs beyond the sweep's grid were tried only in single runs.
* One set of RC rules serves all corners.
* The power comes from activity without cell delays, so glitch power is left
  out.
* Equivalence with the RTL was checked with ``scan_en`` held at 0, so the
  clock gates' test enable was not compared, and some compare points rest
  on random cycles rather than a proof (table above).
* The row of four was timed flat on a modelled cluster branch, not on your
  clock tree, and the seam's gap between the views and flat timing is traced
  only in part (section Hold margin in a row of four).
* Mutant 104 survives the mutant check, and 93
  survived release 2.2's draw with seed 3. A lane's start held at 1 in the
  load of the axis registers changes no result, because those registers are
  read only in the frame that a start opens and every start loads them.
  ``make mutant-104`` and ``make mutant-93`` prove from reset that the
  mutated lane's axis register equals the design's whenever a started test
  reads it, but the direct comparison of the whole block stays undecided, so
  both remain listed as survivors.
* A clock gate's enable held at 1 changes no output either, and the mutant
  check did not draw one. ``make check-gating`` catches it for the lane
  gates and the ten macro gates, outside sign-off, because that bench
  reaches inside the design.
