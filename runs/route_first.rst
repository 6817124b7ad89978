First routed layout
===================

Run: ``make finish views signoff-own`` on commit cd2919c (the flow of that
commit with the RTL before the lane's select change), 8 threads, 11.5 minutes
from synthesis to the hand-off views. Sign-off was then run on the result with
``--only logic,timing,layout,decks``.

The scan chains were stitched by location: seven chains of 1,595 or 1,596
flops on ``core_clk`` and one of 78 on ``s_axi_aclk``, none ending on a
synchronizer's first stage. Each chain takes the flops behind one clock gate as
a group, which cut the hold cells of an earlier trial from 7,366 to 3,947 on
the same netlist.

The SRAM clock pins were taken off the tree while it was built, then each got
its own LVT buffer hung one to three levels above the register leaves, chosen
for a lead nearest 37.5 ps at SS.

.. list-table:: Figures by stage (ps)
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Hold cells added
   * - placement (ideal clocks)
     - +43.2
     - -25.3
     - 
     - 
     - 
   * - clock tree
     - +29.3
     - +16.3
     - +242.2
     - +5.2
     - 4,330
   * - global route
     - +13.8
     - +24.9
     - +242.8
     - +5.5
     - 1,927
   * - routed, extracted
     - +33.7
     - +3.1
     - +232.3
     - -1.4
     - 
   * - finish
     - +33.7
     - +30.6
     - +232.2
     - +9.0
     - 

.. code-block:: text

   check_clock: core_clk insertion 253.0 ps at SS, limit 350 ps
   check_clock: 10 SRAM clock pins, lead limits 25 to 50 ps   (29.6 to 41.5 ps)
   check_vt: SLVT share 4.4%, limit 35%
   finish: 0 rule violations, 0 antenna violations

The hold cells came to 6,257, above the 4,000 that the area plan keeps and
above the 3,947 of the trial run. At FF the SRAM lead is only 8 to 21 ps, half
the SS figure, so the macro inputs rely on hold buffers there (DR-12).

Sign-off of this layout passed size, equiv, placement, grid, macros, LVS,
parasitics, electrical, corners, slack (36 of 36 items), rtl, power, routing,
DRC and IR. It failed two items that needed only entries in the
configuration: 53 unread inputs (reserved ray bits, the AXI byte offset and
the CTRL bits without a field) and the unlisted crossings. Both lists were
added afterwards and have not been run again.
