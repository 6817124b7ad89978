First placement
===============

Run: ``make synth floorplan place`` on commit 4e32ffa from an empty build
folder, 8 threads, 42 s in all.

The outline was sized on the netlist with scan flops. With 7,924 um2 of cells
after the swap and 9,898 um2 of macros at 52% utilization, the core came out at
226.368 x 151.200 um (aspect 1.497) inside a die of 229.824 x 154.440 um. The
core height less the 2 um margins is 147.2 um, above the 144.4 um that a column
of three macros needs, so the columns stay three high (DR-11). 1,197 of the
3,591 M7 tracks are blocked and the 84 M7 supply straps sit on free tracks.

.. list-table:: Placed results, SS, ``func``, placement parasitics
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS
     - +25.9 ps
   * - setup TNS
     - 0
   * - hold WNS (ideal clocks, before the tree)
     - -25.4 ps
   * - utilization after placement
     - 53.1%
   * - placed cells
     - 53,265
   * - SLVT share
     - 6.0%
   * - global route estimate overflow
     - 0 (peak 121% beside ``u_hit_bank1``)

The worst setup paths are inside the reciprocal's Horner stage
(``u_recip_unit.s5_mant[10]`` to ``s6_middle[31]``, +25.9 ps), the lane's first
multiplier stage (+54.0 ps) and the reciprocal's first product (+54.9 ps). The
worst ``s_axi_aclk`` path has +669 ps. No long path needed an RTL change.

Equivalence of the synthesized and of the placed netlist against the RTL
passed, the placed one with ``scan_en`` held at 0. Hold was left to the clock
tree stage.
