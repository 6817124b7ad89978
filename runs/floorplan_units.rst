Floorplan by unit
=================

``make runs-picture`` on the release layout (``runs/signoff_release.rst``)
drew every cell in the colour of its unit and listed the worst paths, timed
as sign-off times them (OpenROAD, one corner a session, the flow's SPEF,
which comes from sign-off's extractor).

.. image:: units.png
   :width: 800
   :alt: Placed cells coloured by unit, macro columns west and east

Registers carry their unit's name. Each unnamed gate takes the unit of most of
its neighbours on nets of 40 cells or fewer, which left one gate without a
unit. Clock, hold and repair buffers and the kept port buffers are grey.

Reading against the plan
------------------------

* The macros stand as planned: the staging banks and ray bank 0 in the west
  column, ray banks 3 to 1 in the east column, the hit banks on the south edge
  at the centre with the 20 um channel between them.
* The lanes sit east of the centre against the ray column (median register x
  148 um for lane 0 and 139 um for lane 1), not centred between the staging
  banks and the ray banks. The staging read bus therefore crosses about
  100 um of the dispatcher, compactor and stream logic.
* The hit update is split: 305 of its 744 registers lie between x 100 and
  125 um, around the channel of the hit banks, and 342 lie west of the banks.
  The reciprocal unit fills the space north of the banks.
* The stream input stage is at the west edge as planned (331 of 352
  ``tri_in_q`` west of x 60 um). The output stage is not at the east edge:
  259 of 352 ``tri_out_q`` also lie west of x 60 um, and none east of
  150 um. The full-width crossing happens between the output register and
  its port buffer, which stands beside the east pins, and not between the
  two stream registers as the plan intends. It meets timing with margin.

Worst setup paths at SS
-----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Start point
     - End point
     - Slack (ps)
     - Next step
   * - ``u_lane0``
     - ``axis_x[1]``
     - ``g_add[1].u_add.s1_shift[3]``
     - +39.1
     - The axis select fans out to every aligner shift amount; duplicate the
       register for each adder.
   * - ``u_lane0``
     - ``axis_x[1]``
     - ``g_add[1].u_add.s1_shift[1]``
     - +39.4
     - Same register.
   * - ``u_lane0``
     - ``g_mul[1].u_mul.s2_fraction[0]``
     - ``g_mul[1].u_mul.s3_exponent[9]``
     - +41.1
     - The sticky OR of the product is a chain of OR gates; map it as a
       balanced tree.
   * - ``u_recip_unit``
     - ``s5_mant[10]``
     - ``s6_middle[31]``
     - +41.3
     - Horner multiply of the reciprocal; swap the last adder stage to SLVT
       or move the rounding into the next stage.
   * - ``u_lane0``
     - ``axis_x[1]``
     - ``g_add[1].u_add.s1_shift[4]``
     - +41.7
     - Same register as the first path.
   * - ``u_lane1``
     - ``g_mul[1].u_mul.s2_fraction[0]``
     - ``g_mul[1].u_mul.s3_exponent[9]``
     - +42.7
     - Same OR chain in lane 1.
   * - ``u_lane0``
     - ``phase[2]``
     - ``g_add[0].u_add.s1_shift[0]``
     - +42.7
     - The phase bit selects the operands; give each adder a copy of the
       phase register.
   * - ``u_lane0``
     - ``axis_x[1]``
     - ``g_add[1].u_add.s1_shift[0]``
     - +42.8
     - Same register as the first path.
   * - ``u_lane0``
     - ``g_mul[0].u_mul.s2_round_up``
     - ``g_mul[0].u_mul.s3_exponent[9]``
     - +43.1
     - Rounding carry into the exponent; precompute the incremented
       exponent in stage 2.
   * - ``u_lane0``
     - ``phase[2]``
     - ``g_add[0].u_add.s1_shift[4]``
     - +43.4
     - Same as the phase path above.

Worst hold paths at FF
----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Start point
     - End point
     - Slack (ps)
     - Next step
   * - ports to ``u_stream_pipe``
     - ``tri_in_data[199]``
     - ``tri_in_q[199]`` D
     - +6.9
     - The 0 ps minimum input delay counts from the mean arrival while the
       input stage is clocked later; clock the input stage early within the
       30 ps that sign-off allows at port registers.
   * - ``u_axi_regs``
     - ``rdata_q[16]``
     - ``rdata_q[14]`` SI
     - +7.6
     - A scan hop under one leaf buffer; delay the SI net alone if the
       margin must grow.
   * - ``u_lane1``
     - ``index[1][0]``
     - ``index[2][19]`` SI
     - +7.6
     - Same kind of hop.
   * - ``u_axi_regs``
     - ``rdata_q[16]``
     - ``rdata_q[16]`` D
     - +8.0
     - The register's own hold loop through its enable mux; nothing to do.
   * - ``u_axi_regs``
     - ``cull_mode_q[1]``
     - ``count_enable_q`` SI
     - +8.1
     - Scan hop, as above.

Every slack includes the 10 ps hold uncertainty.
