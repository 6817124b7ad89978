Row of four
===========

``make own-row`` on the release build (``runs/signoff_release.rst``) placed
four copies side by side from the hand-off GDS and LEF alone, wrote the row
as a DEF and a GDS, and checked each seam. It passed, and the same check
failed with 19 misses on a row in which one copy stands one site (54 nm) east
of its place (``tests/cases/row_shifted``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Outline
     - 229.824 um wide, 4,256 sites and 1,197 reserved M7 periods, so copies
       start at periods 0, 1,197, 2,394 and 3,591
   * - Stream pins
     - 418 of 418 east pins land on the neighbour's west pins at each of the
       three seams, same layer (M6), offset and shape, in the abstract and in
       the GDS, with drawn metal under every pin shape
   * - Rails
     - 12 of 12 M1 and 12 of 12 M2 rails meet at the same y at each seam
   * - Straps
     - 56 of 56 M6 straps meet at the same y; the M5 and M7 straps keep their
       pitch across the seam (next copy's first strap 8.232 um and 9.344 um
       east of the last, as the grid places them)
   * - Reserved M7 tracks
     - none of the row's 4,788 reserved tracks carries M7 in the GDS or in
       the abstract
   * - DRC at the seams
     - the kit's deck on a 10 um window around each seam, full height, 258
       rules; no marker of the 247 rules that sign-off judges on the block

Markers of the 11 rules that stock blocks break too, which sign-off does not
judge, in the three windows: V4.M5.AUX.2 2,268, V5.M6.AUX.2 1,989, M5.S.5 72,
V2.M3.AUX.2 36, and none of the other seven. None of them touches a seam.

What the check cannot see: the block's pin shapes lie on a datatype that the
deck does not read, so a pin is checked only through the metal drawn under it.
The SRAM macros are empty cells in the GDS, so their own shapes are not
checked against the neighbour's. The nearest SRAM stands 1.728 um from the die
edge, 3.456 um from the neighbour's across a seam.
