Hold cells by class
===================

``scripts/hold_cells.tcl`` (``make runs-hold``) follows every chain of hold
cells (the repair names them ``hold<N>``) to the endpoints it delays, sorts
it by class and by the flow stage that added it, and gives each class its
area, its power at TT on the workload (from sign-off's power of the same
build) and the worst hold slack at SS and FF of the endpoints it delays
(functional and shift modes, one session for each mode and corner, on
sign-off's SPEF of that corner). ``scripts/port_buffers.py`` (``make
runs-port-buffers``) measures the port buffers of the stream and launch data
inputs beside them. The figures below are those of the release 1.1 run
(``runs/signoff_release11.rst``) and, for release 1.0, of the same scripts on
the release 1.0 build.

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
