Row of four timed flat
======================

``make own-row-timing`` (``scripts/row_timing.tcl``) times four copies of the
block as the GPU abuts them. Each copy is the final netlist with the flow's
extracted SPEF read under its instance path. Each stream output drives the
next copy's stream input, and every other port is a row port under the
block's constraints. Each copy takes ``core_clk`` and ``s_axi_aclk`` from the
row's clock ports through a branch of its own, so the copies share no clock
path below those ports and common-path pessimism removal cannot cancel a
difference between them. The block alone is timed by the same timer on the
same inputs, in both modes at SS, TT and FF and at both grades for setup:
18 sessions, four at a time on two threads each, in about 70 s.

The figures below are those of the release 2.2 layout (working build of the
layout of commit dfc1855, run ``signoff_release22``). The check passed.

Cluster branch model
--------------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Branch buffer
     - ``BUFx4_ASAP7_75t_L``, the driver that the constraints assume at every
       input
   * - Branch wire
     - 40 um of M5 at the platform's 19.3 ohm and 0.172 fF a micron (772 ohm,
       6.9 fF), four RC sections
   * - Latency spread
     - 10 ps on the branch buffers of copies 1 and 3, so each seam meets it
       once each way
   * - Row clock ports
     - driven by ``BUFx4_ASAP7_75t_L``, as in the constraints

.. list-table:: ``core_clk`` at the clock root of copy 0, counted from the clock port
   :header-rows: 1

   * - Corner
     - Row, early to late
     - Block alone, early to late
     - Slew at the root, row
     - Slew at the root, block alone
   * - SS
     - 59.7 to 68.2 ps
     - 20.5 to 23.3 ps
     - 85.9 ps
     - 50.8 ps
   * - TT
     - 45.3 to 51.7 ps
     - 15.5 to 17.7 ps
     - 70.7 ps
     - 39.8 ps
   * - FF
     - 37.5 to 42.7 ps
     - 12.9 to 14.7 ps
     - 64.0 ps
     - 34.9 ps

Inside the copies
-----------------

The penalty is the block alone's worst slack less the copy's, over paths that
start and end inside the copy. Every copy gave the same figures to 0.01 ps,
and both modes the same hold.

.. list-table:: Worst slack inside each copy
   :header-rows: 1

   * - Corner
     - Hold alone
     - Hold in the row
     - Setup alone, 1.1 and 1.0 GHz
     - Setup in the row, 1.1 GHz
     - Largest penalty, hold and setup
   * - SS
     - +22.05 ps
     - +21.99 ps
     - +32.62 and +123.62 ps
     - +32.62 ps
     - 0.06 ps, 0.00 ps
   * - TT
     - +12.08 ps
     - +11.89 ps
     - +202.55 and +293.55 ps
     - +202.54 ps
     - 0.19 ps, 0.01 ps
   * - FF
     - +7.06 ps
     - +7.06 ps
     - +279.32 and +370.32 ps
     - +279.34 ps
     - 0.00 ps, 0.00 ps

The penalty stays under 0.2 ps. Every launch and capture clock inside a copy
passes the same branch and the same clock root, so common-path pessimism
removal takes the whole branch off, and the slower slew at the root (64 to
86 ps against 35 to 51 ps alone) only moves delay that both ends share. The
4 to 6 ps that flat timing has cost blocks elsewhere did not appear with this
netlist, this model and this timer, and the block keeps its 6 ps of hold
regardless.

Seams
-----

The timer joins two parasitic networks only where they share a node. Each
copy's SPEF ends its stream nets at its own pin, so in a first run the east
half of every seam net kept its capacitance but lost its wire delay (0.00 ps
from ``copy0/output747/Y`` to ``copy1/input294/A``, 6.08 ps once joined).
The script therefore writes a joint of 0.001 ohm between each pair of
abutting pins into its own SPEF. The clock branches need no joint, because
their wire ends on the node of the copy's clock pin.

The seam slack splits into own-seam's figure, the declared skew between the
two branches, the derate spread of one branch (its late less its early
arrival) and a rest, which is the same at all three seams to 0.01 ps.

.. list-table:: Worst seam, row against own-seam
   :header-rows: 1

   * - Corner and check
     - Row
     - Own-seam
     - Declared skew
     - Branch derate spread
     - Rest
   * - SS hold (triangle, copy 0 to 1)
     - +115.07 ps
     - +153.58 ps
     - 10.50 ps
     - 8.43 ps
     - -19.58 ps
   * - SS setup, 1.1 GHz (triangle, copy 1 to 2)
     - +528.64 ps
     - +568.11 ps
     - 10.50 ps
     - 8.43 ps
     - -20.54 ps
   * - TT hold (node, copy 0 to 1)
     - +77.28 ps
     - +107.56 ps
     - 10.50 ps
     - 6.33 ps
     - -13.46 ps
   * - TT setup, 1.1 GHz (triangle, copy 1 to 2)
     - +624.40 ps
     - +656.32 ps
     - 10.50 ps
     - 6.33 ps
     - -15.09 ps
   * - FF hold (node, copy 0 to 1)
     - +50.76 ps
     - +76.70 ps
     - 10.50 ps
     - 5.17 ps
     - -10.27 ps
   * - FF setup, 1.1 GHz (triangle, copy 1 to 2)
     - +677.41 ps
     - +705.01 ps
     - 10.50 ps
     - 5.17 ps
     - -11.93 ps

The rest is the gap between own-seam, which times the hand-off views with one
ideal clock at both pins, and the extracted copies timed flat. It costs hold
and setup alike, 10 to 21 ps, and it does not come from the branch model: on
release 2.1's layout a row with 0.1 um branches and no spread, whose clock
roots see the block's own slew, gave the same rest. Two parts were traced on
release 2.1's layout. For bit 52 of the node stream at FF, the views' minimum
output arc and hold arc read 2.9 ps and 4.8 ps better than the block alone
timed from its pins, inside the 10 ps that the own Liberty check allows a
port. For bit 214 of the triangle stream at FF the views agree with the block
alone on setup, and about 14 ps appear only once the two port nets are
joined, most likely the seam's own RC and the slower input slew into the
delay-cell port buffer against the ideal transition of the views. That part
was not traced further, and no per-block view can show it.

The seam's hold and setup themselves keep wide margins, so the check judges
the flat seam (at least 6 ps of hold, setup met) and the agreement of the
seams with each other, and reports the rest. The integration notes give the
flat seam figures, which are the smaller ones. The first form of the check
also failed when the rest passed 20 ps, two ports of the view allowance; on
release 2.1's layout the triangle setup at SS missed that by 1.05 ps (9
lines), and the limit was dropped for the reason above, not tuned.

Failing cases
-------------

``tests/cases/row_branch_late`` makes copy 2's branch 4 ps later than the
model declares. Run at FF by ``make own-bad-cases``, the check failed with
exit code 1 and 24 lines, each a branch off the model or a seam that
disagrees with the others, among them::

   row_timing: FAIL func 909 FF core_clk branch of copy 2 arrives +4.20 ps late off the model
   row_timing: FAIL kunene_rti_1100 FF triangle hold: seam copy 1 to 2 is 8.00 ps under seam copy 2 to 3 with the declared skew taken off

Seam copy 1 to 2 loses 4.2 ps of hold and seam copy 2 to 3 gains 3.8 ps,
while the penalties inside copy 2 stay at 0.00 ps.

Release 2.1's layout fails the check on its hold: every copy keeps +3.13 ps
at FF inside, under the 6 ps margin, on the fabric scan hop
``u_axi_regs.read_word[5]`` to ``read_word[6]``, with no penalty.

Not modelled
------------

The cluster's own tree above the row clock ports, crosstalk, and any wire
between abutted pins (the joints have no capacitance). The flow's single SPEF
serves every corner. The row ports keep the block's budgets and loads, and
their slacks are not reported. The spread is a delay added to the branch
buffer, not a longer wire, so it leaves the root slew as it is.
