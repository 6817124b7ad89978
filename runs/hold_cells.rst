Hold cells by class
===================

``scripts/hold_cells.tcl`` (``make runs-hold``) follows every chain of hold
cells (the repair names them ``hold<N>``) to the endpoints it delays, sorts
it by class and by the flow stage that added it, and gives each class its
area, its power at TT on the workload (from sign-off's power of the same
build) and the worst hold slack at SS and FF of the endpoints it delays
(functional and shift modes, one session for each mode and corner, on
sign-off's SPEF of that corner). The figures below are those of the release
1.1 run (``runs/signoff_release11.rst``) and, for release 1.0, of the same
script on the release 1.0 build.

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
  cells, and the table lists them apart.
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
   * - Delay cells as input port buffers
     - none
     - 656 (67.0, 80.1)
     -
     -

Of the 228 port cells of release 1.1, 149 sit on stream inputs (103 on
``tri_in_data``, 46 on ``node_in_data``) and about 80 on AXI4-Lite inputs,
whose registers stand at the north edge on the small fabric tree. By stage,
11 came from setup repair at the clock tree and 825 from the repair on
global routes; the ECO added none.

The hold slack at FF is now 3 to 5 ps thinner than in release 1.0, because
the padding is gone. Every figure includes the 10 ps hold uncertainty of the
constraints. The area of the hold cells fell from 146.9 to 59.7 um2, and with
the delay-cell port buffers (67.0 um2, in place of buffers of about 52 um2)
the cells that delay inputs and hops take about 75 um2 less than in
release 1.0.
