Hold cells by class
===================

``scripts/hold_cells.tcl`` (``make runs-hold``) follows every hold cell
(the repair names them ``hold<N>``) to the endpoints it delays, sorts its
chain by class, and gives each cell the unit that holds its endpoints and the
flow stage that added it. It times the endpoints and the cells in one
session for each mode, corner and period, on sign-off's SPEF of that corner,
and gives each class and unit its area, its power at TT on the workload
(from sign-off's power of the same build), the worst hold slack at SS and FF
of the endpoints it delays and the worst setup slack at SS of the paths
through its cells at each grade. ``scripts/port_buffers.py`` (``make
runs-port-buffers``) measures the port buffers of the stream and launch data
inputs beside them. The next three sections give the figures of the release
1.1 run (``runs/signoff_release11.rst``) and, for release 1.0, of the same
scripts on the release 1.0 build, in the classes of that time. The section
Classes and units gives those of the release 2.1 build.

Causes and fixes
----------------

Release 1.0 carried 2,124 hold cells, 1,253 of them on input ports. Three
causes lay behind them:

* Port budgets count from the mean register arrival, with a minimum input
  delay of 0, while the stream input stage and the launch entries were
  clocked after the mean. Each group now has a clock trunk of its own that
  clocks its latest register before the mean at FF, within 24 ps of the mean
  at both corners (specification, section Floorplan and clocking).
* Even at the mean, an input needs about 31 ps from its pin to its register
  at FF, because the budget counts from the early arrival of the reference
  register and the capture from the late arrival of the port register, 15 ps
  apart under the 5% derates, and the 10 ps uncertainty and the flop's 6 ps
  hold time come on top. The 656 stream and launch data inputs now have a
  delay cell (``HB4xp67``) as their port buffer, which gives 30 to 40 ps at
  FF in one cell where a buffer gave 12 ps. These are port buffers, not hold
  cells, and they are compared with the port buffers of release 1.0 below.
* Hold was repaired on placement estimates, which read the stream inputs 10
  to 20 ps short, and at every repair the router padded each endpoint that
  met hold narrowly, about 1,000 cells. The clock tree stage no longer
  repairs hold, and the global route stage repairs it where it fails, with
  a margin just under 0, which leaves the padding out. The ECO still
  repairs hold under 1 ps on the extracted layout, and found nothing to
  repair in the release run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 cells (area um2, power uW)
     - Release 1.1 cells (area um2, power uW)
     - Release 1.0 worst hold SS, FF (ps)
     - Release 1.1 worst hold SS, FF (ps)
   * - Macro inputs
     - 0
     - 0
     -
     -
   * - Scan hops
     - 437 (30.3, 7.8)
     - 378 (28.3, 11.1)
     - +26.6, +7.6
     - +9.4, +4.5
   * - Synchronizers
     - 10 (0.8, 0.2)
     - 7 (0.5, 0.1)
     - +83.9, +12.4
     - +67.1, +5.5
   * - Ports
     - 1,253 (89.4, 101.0)
     - 228 (15.7, 24.8)
     - +37.0, +9.0
     - +50.5, +4.7
   * - Stream stage pairs
     - 2 (0.1, 0.3)
     - 0
     - +56.5, +21.7
     -
   * - Other
     - 422 (26.4, 10.8)
     - 223 (15.2, 3.8)
     - +50.6, +8.0
     - +41.3, +5.2
   * - All hold cells
     - 2,124 (146.9, 120.3)
     - 836 (59.7, 39.8)
     - +26.6, +7.6
     - +9.4, +4.5

Of the 228 port cells of release 1.1, 149 sit on stream inputs (103 on
``tri_in_data``, 46 on ``node_in_data``) and about 80 on AXI4-Lite inputs,
whose registers stand at the north edge on the small fabric tree. By stage,
11 came from setup repair at the clock tree and 825 from the repair on
global routes; the ECO added none.

The hold slack at FF is now 3 to 5 ps thinner than in release 1.0, because
the padding is gone. Every figure includes the 10 ps hold uncertainty of the
constraints.

Hold cells with the port buffers
--------------------------------

The hold cells alone do not compare the two releases, because release 1.1
moved part of the delay of the stream and launch data inputs into their port
buffers. ``scripts/port_buffers.py`` takes the inputs that
``input_delay_ports`` in ``flow/settings.tcl`` names and that drive a cell.
These are the same 656 inputs in both releases, since the 18 unused
``launch_data`` bits drive nothing, and the script fails unless each of them
has exactly one port buffer in every layout that it reads. It reads the
routed DEF of each build, the cell sizes from the kit's LEF and the power of
every cell from the sign-off power of that build at TT on the workload
(``signoff/kunene_rti/power/instances.tsv``). With ``PORT_BUFFER_BASE`` set
to the release 1.0 build, one run gives both columns. The script's count,
area and power of all hold cells equal those of ``scripts/hold_cells.tcl``,
and a hold cell is behind a port buffer when the buffer reaches it through
hold cells alone.

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.0 cells (area um2, power uW)
     - Release 1.1 cells (area um2, power uW)
   * - Port buffers of the 656 inputs
     - 656 (42.2, 181.0)
     - 656 (67.0, 80.1)
   * - Hold cells behind these port buffers
     - 1,061 (75.2, 100.3)
     - 151 (8.8, 24.5)
   * - All hold cells
     - 2,124 (146.9, 120.3)
     - 836 (59.7, 39.8)
   * - All hold cells and the port buffers
     - 2,780 (189.2, 301.3)
     - 1,492 (126.7, 119.9)

Counted with the port buffers of the same inputs, release 1.1 spends
181.4 uW (60%) and 62.5 um2 (33%) less on hold cells and port buffers than
release 1.0. Release 1.0's hold cells alone against release 1.1's hold cells
and delay cells showed a gain of 0.4 uW.

The port buffers of release 1.0 were not plain buffers. Every one was placed
as ``BUFx2``, and hold repair at the clock tree and global route stages
swapped most of them for delay cells, as the components of the stage DEFs of
the release 1.0 build show. The routed layout holds 74 buffers and 582 delay
cells (383 ``HB1xp67``, 199 ``HB2xp67``) on these inputs, against 656
``HB4xp67`` in release 1.1. Most of the difference is switching power
(137.1 uW in release 1.0 against 36.0 uW), because each buffer of release 1.0
drove a chain of hold cells and the wire along it, while a delay cell of
release 1.1 on a stream input drives its stage register beside it in the
strip.

The saving does not carry over to the cells behind the inputs. The 894 cells that the 656 inputs feed
(418 stage registers and 476 ``AO32x1`` gates of the launch path) draw
1,009.4 uW against 783.2 uW in release 1.0, and their switching power rises
from 70.3 to 297.7 uW, because the input stage registers now drive the wire
across the block from the west strip. That rise comes with the stage strips,
not with the hold repair, and the table leaves it out.

Classes and units
-----------------

Every chain of hold cells is sorted by what launches it and what it delays.
The classes are tried in the order macro inputs, scan hops,
synchronizers, ports, stream stage pairs and other, so a chain that reaches
a macro pin and a register counts as a macro input. Scan hops are then split
by the clock of the registers that they end at, and port chains by the port
that they start from.

.. list-table::
   :header-rows: 1

   * - Class
     - Chain of hold cells
   * - Fabric scan hops
     - from registers or ``scan_in`` to scan inputs (``SI``) alone, on
       registers clocked by ``s_axi_aclk``
   * - Core scan hops
     - the same, on registers clocked by ``core_clk``
   * - Stream inputs
     - from ``tri_in_data``, ``tri_in_valid``, ``node_in_data`` or
       ``node_in_valid``
   * - Launch inputs
     - from ``launch_data`` or ``launch_valid``
   * - Other ports
     - from any other input port, or to an output port
   * - Macro inputs
     - to a macro pin
   * - Synchronizers
     - to the data input of a synchronizer register
   * - Stream stage pairs
     - between two registers of ``u_stream_pipe``
   * - Other
     - any other functional path

A chain that delays a scan input and a data input keeps the class of the
data path. This happens where the repair puts a hop's cell ahead of a
functional load of the same register output, and the report lists such
cells by the clock of their scan inputs.

The unit of a cell is the top-level instance that holds its endpoints (such
as ``u_axi_regs`` or ``lane1.u_lane1``), a macro, or the output ports. A
cell whose endpoints lie in several units counts in the unit that holds most
of them. The stage of a cell is the first stage whose DEF lists it. For each
endpoint the script counts the hold cells on the way to it, and a class
gets the mean and the largest count over its endpoints.

Setup is timed in the functional mode at SS at the core period of each
grade, which the script reads from the sign-off configurations. A cell gets
the worst setup slack of the paths through it. The slack of a pin leaves out
the clock reconvergence credit and can read a few picoseconds low, so every
cell under 200 ps is timed again path by path. Slacks under 200 ps are
exact, and those above are lower bounds.

The script writes the tables to ``build/hold/hold_cells.rpt`` and one row
for each hold cell to ``build/hold/hold_cells.tsv``:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``cell``, ``master``, ``stage``
     - instance, cell and the stage that added it
   * - ``class``, ``unit``
     - class of its chain, and its unit
   * - ``endpoints``
     - endpoints that it delays
   * - ``hold_ff_ps``
     - worst hold slack at FF of those endpoints, both modes
   * - ``setup_ss_909_ps``, ``setup_ss_1000_ps``
     - worst setup slack at SS of the paths through it, at each grade

It fails on a missing input, a report line that it cannot read, a hold cell
that reaches no endpoint, and a scan hop whose registers are not on one
clock. You can run the five timing sessions side by side with
``HOLD_JOBS`` (one at a time by default). With three sessions of one thread
each (``HOLD_JOBS=3 PNR_THREADS=1``), the release 2.1 build took 4 minutes
45 seconds.

Release 2.1
~~~~~~~~~~~

The figures below are of the release 2.1 build, with the power of its
1,100 MHz sign-off. The 799 cells are those of the release's record, and
its classes of 325 scan hops and 121 port cells split as shown. Every cell
but three came from the repair on global routes. The clock tree stage added
one core scan hop cell and two on output ports, and the ECO none.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells (area um2, power uW)
     - Endpoints
     - Cells per endpoint (mean, max)
     - Worst hold SS, FF (ps)
     - Worst setup SS at 0.909, 1.0 ns (ps)
   * - Fabric scan hops
     - 139 (11.17, 0.72)
     - 70
     - 1.99, 2
     - +62.8, +5.6
     - +747.6, +747.6
   * - Core scan hops
     - 186 (14.13, 10.31)
     - 171
     - 1.09, 2
     - +22.3, +7.5
     - +230.8, +276.3
   * - Stream inputs
     - 42 (2.45, 6.42)
     - 42
     - 1.00, 1
     - +48.0, +17.0
     - +220.0, +265.5
   * - Launch inputs
     - 1 (0.06, 0.00)
     - 1
     - 1.00, 1
     - +62.9, +25.3
     - +286.0, +340.6
   * - Other ports
     - 78 (6.81, 0.29)
     - 303
     - 2.00, 3
     - +44.7, +4.8
     - +41.7, +96.3
   * - Macro inputs
     - 0
     -
     -
     -
     -
   * - Synchronizers
     - 9 (0.73, 0.09)
     - 9
     - 1.56, 2
     - +71.7, +6.4
     - +653.2, +744.2
   * - Stream stage pairs
     - 0
     -
     -
     -
     -
   * - Other
     - 344 (24.98, 17.22)
     - 377
     - 1.12, 2
     - +45.2, +3.1
     - +162.0, +253.0
   * - All
     - 799 (60.32, 35.07)
     - 963
     - 1.47, 3
     - +22.3, +3.1
     - +41.7, +96.3

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (area um2)
     - Endpoints
     - Worst hold FF (ps)
     - Worst setup SS at 0.909 ns (ps)
   * - ``u_axi_regs``
     - 261 (22.23)
     - 157
     - +3.1
     - +230.8
   * - ``u_recip_unit``
     - 146 (10.77)
     - 147
     - +11.7
     - +162.0
   * - ``u_tri_staging``
     - 93 (6.30)
     - 100
     - +11.8
     - +241.4
   * - ``u_dispatcher``
     - 62 (4.75)
     - 65
     - +14.1
     - +372.3
   * - ``u_stream_pipe``
     - 60 (3.54)
     - 60
     - +14.0
     - +220.0
   * - ``u_hit_update``
     - 55 (4.18)
     - 50
     - +10.5
     - +493.0
   * - ``lane1.u_lane1``
     - 40 (2.78)
     - 40
     - +16.8
     - +232.2
   * - ``u_compactor``
     - 21 (1.36)
     - 22
     - +12.6
     - +245.9
   * - ``u_lane0``
     - 19 (1.40)
     - 26
     - +7.5
     - +261.7
   * - ``u_drain``
     - 15 (1.08)
     - 272
     - +12.2
     - +41.7
   * - Output ports
     - 9 (0.58)
     - 7
     - +18.6
     - +633.2
   * - ``u_ray_store``, ``u_node_queue``, ``u_retire``
     - 13 (0.93)
     - 13
     - +11.5
     - +243.8
   * - ``u_fabric_rst_sync``, ``u_core_rst_sync``
     - 5 (0.40)
     - 4
     - +5.6
     - +693.6

A third of the cells sit in ``u_axi_regs``: 137 fabric scan hop cells, 61
other port cells, 52 other, 7 on synchronizers and 4 on core hops. Every
fabric hop but one takes two cells, and their worst at FF is +5.6 ps, on the
hop into ``u_fabric_rst_sync``. The worst of the release, +3.1 ps at FF into the
scan input of ``read_word[6]``, is a fabric hop as well, but its cell also
drives an inverter into the read data logic, so it counts as other. Eleven
other cells and three synchronizer cells reach fabric scan inputs this way,
and four other cells reach core scan inputs.

Only the cells of one input come close to the setup limit. Eight cells on
``result_ready`` in front of ``u_drain`` keep +41.7 to +43.4 ps at 0.909 ns
(+96.3 to +98.0 ps at 1.0 ns). Two of them
delay 265 registers of the drain, so the other ports reach 303 endpoints
with 78 cells. One cell in front of the reciprocal keeps +162.0 ps, and
every other cell keeps 200 ps or more at both grades.

.. list-table::
   :header-rows: 1

   * - Cells by worst setup slack at SS
     - Under 50 ps
     - Under 100 ps
     - Under 200 ps
     - 200 ps or more
   * - At 0.909 ns
     - 8
     - 8
     - 9
     - 790
   * - At 1.0 ns
     - 0
     - 8
     - 8
     - 791
