Hold cells by class
===================

The layout of run signoff_eco carried 6,227 hold cells, about 10% of its
instances, against the 4,000 that the area plan keeps. The stage logs had
counted 6,148, because setup repair also inserts hold buffers (12 at the
clock tree, 67 at global route). ``scripts/hold_cells.tcl`` follows every
chain of hold cells (the repair names them ``hold<N>``) to the endpoints it
delays and sorts it by class and by the stage that added it.

Causes and fixes
----------------

* Macro inputs: the SRAM clock led the registers by 38 to 45 ps at SS but
  only 8 to 21 ps at FF, against the macros' 50 ps input hold. The clock
  tree now hangs each SRAM buffer where its lead is nearest 45 ps at FF,
  and no higher than 120 ps at SS, the bound that the macro input paths'
  setup sets (their worst setup slack at SS was 170 ps at a 40 ps lead).
  ``make own-clock`` holds every SRAM clock pin to that band.
* Scan hops: after the tree is built, each chain is stitched again leaf by
  leaf, so that a hop mostly stays under one leaf buffer. On the release
  layout 3,392 hops crossed between leaf nets as stitched and 594 after.
* Ports: timing repair had replaced many port buffers with cells far inside
  the block, so an input's short path to its register needed a chain of
  buffers, and the flow picked the port budgets' reference register before
  the parasitics were read. Port buffers now stay beside their pins, and the
  parasitics are read before the constraints.
* Every hold fix was a chain of buffers, because the kit's delay cells fall
  under the bar on thin cells. Hold repair may now use the LVT ``HB1xp67`` to
  ``HB4xp67``; one ``HB4xp67`` delays about 30 ps at FF in the area of a
  ``BUFx2``, which delays 11 ps.
* The ECO repaired every hold slack under 8 ps to 10 ps, for flat timing at
  a top level that this one-level block does not have.

The margin
----------

``scripts/hold_gap.tcl`` timed the signoff_eco layout in the flow's way and
in sign-off's, and changed one thing at a time between them. A positive gap
is hold slack that the flow reports and sign-off does not. On endpoints within
20 ps of the worst sign-off slack, the mean gap was +0.48 ps at FF and +0.96 ps
at SS, and the largest 4.5 ps (FF) and 7.1 ps (SS), both at port registers.

.. list-table::
   :header-rows: 1

   * - Cause
     - Share of the gap at FF
     - Share at SS
   * - The router's extractor against OpenROAD's, which sign-off uses
     - 45%
     - 62%
   * - No via resistance in the flow's extraction
     - 52%
     - 21%
   * - Constraints read before the parasitics (port budgets only)
     - 26%
     - 15%
   * - Two corners in one session
     - -7%
     - 1%
   * - The router's timer against OpenROAD's
     - -17%
     - 0%

The modified sequential libraries, the threshold libraries read, the analysis
settings and reading the SPEF once or for each corner each changed nothing.
The flow now extracts with OpenROAD and the platform's via resistances and
reads the parasitics first. With both changes on the same layout, the largest
remaining gap on near endpoints was 0.10 ps at FF and 0.64 ps at SS, and
0.86 ps over all endpoints, so the ECO repairs hold under 1 ps to 1 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - signoff_eco (CTS, route, ECO)
     - Release (CTS, route, ECO)
   * - Macro inputs
     - 214 (188, 17, 9)
     - 0
   * - Scan hops
     - 2,862 (656, 483, 1,723)
     - 437 (278, 159, 0)
   * - Stream stage pairs
     - 2
     - 2
   * - Ports
     - 2,706 (1,891, 717, 98)
     - 1,253 (617, 636, 0)
   * - Synchronizers
     - 12
     - 10
   * - Other
     - 431 (237, 140, 54)
     - 422 (135, 287, 0)
   * - All
     - 6,227 (2,986, 1,357, 1,884)
     - 2,124 (1,038, 1,086, 0)
   * - Hold cell area
     - 512.6 um2
     - 146.9 um2
   * - Core utilization, routed, without fill
     - 55.21% (53.71% without hold cells)
     - 54.03% (53.60% without hold cells)
   * - Power at TT, workload (sign-off)
     - 76.08 mW
     - 75.10 mW
   * - Worst hold, ``func`` (sign-off)
     - +30.7 ps SS, +9.6 ps FF
     - +26.6 ps SS, +6.9 ps FF
   * - Worst hold, flow's own timing at the end of the flow
     - +31.1 ps SS, +10.1 ps FF
     - +25.5 ps SS, +6.4 ps FF

On the release layout the flow's worst hold (+25.5 ps SS, +6.4 ps FF) lies
1.1 ps and 0.5 ps under sign-off's (+26.6 ps, +6.9 ps), so the flow is now the
more cautious of the two at both corners.

The port cells that remain are mostly on the stream and launch inputs, whose
0 ps minimum input delay counts from the mean clock arrival while their
registers are clocked later. Clocking the input stages early, within the
30 ps that sign-off allows at port registers, is the next step there.

Scan enable
-----------

The shift mode now times ``scan_en`` as a tester input.
``scripts/scan_enable_tree.tcl`` on the release layout (SS, the flow's SPEF)
found it reaching 11,249 scan-enable and clock-gate test pins through 244
buffers in 23 levels; the hold repair of its 0 ps minimum input delay added
some of those levels. Its latest arrival is 1,933 ps after the 5 ns input
delay and its earliest 258 ps, and its worst slew is 120.9 ps. In the release
run's sign-off the shift mode's worst setup slack is +643.7 ps at SS and its
worst hold slack +6.9 ps at FF, the same endpoint as in the functional
mode.
