Floorplan by unit
=================

``make runs-picture`` on the release 1.1 layout (``runs/signoff_release11.rst``)
drew every cell in the colour of its unit and listed the worst paths, timed
as sign-off times them (OpenROAD, one corner a session, the flow's SPEF,
which comes from the same extractor as sign-off's). ``make runs-buses`` on
the same layout measured the read buses, on the workload activity of the
release run's sign-off.

.. image:: units.png
   :width: 800
   :alt: Routed cells coloured by unit, macro columns west and east

Registers carry their unit's name. Each unnamed gate takes the unit of most of
its neighbours on nets of 40 cells or fewer. Clock, hold and repair buffers,
the port buffers and the spare cells are grey.

Reading against the plan
------------------------

* The macros stand as planned: the staging banks and ray bank 0 in the west
  column, ray banks 3 to 1 in the east column, the hit banks on the south edge
  at the centre with the 20 um channel between them.
* The stream stages stand where the specification puts them: all 418 input
  stage registers and their port buffers in the strip inside the west
  column, all 418 output stage registers and their port buffers in the strip
  inside the east column (``make own-floorplan``). The full-width crossing now
  lies between the two stage registers; in release 1.0, 259 of the 352
  ``tri_out_q`` registers stood west of x 60 um.
* The hit update now stands together at the south edge, around and west of
  the hit banks (its registers' y from 14 to 26 um between the quartiles,
  against 16 to 64 um in release 1.0).
* The lanes stand between the centre and the ray column, lane 0 north of
  lane 1, with the dispatcher between them and the staging banks, and the
  reciprocal south of the centre.

.. list-table:: Median register position by unit (um, x then y)
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 1.1
   * - ``u_lane0``
     - 149.1, 105.7
     - 135.7, 105.4
   * - ``u_lane1``
     - 139.8, 57.1
     - 142.4, 69.8
   * - ``u_dispatcher``
     - 123.6, 86.0
     - 113.3, 81.9
   * - ``u_recip_unit``
     - 101.9, 46.6
     - 103.7, 55.5
   * - ``u_hit_update``
     - 90.5, 28.5
     - 97.7, 19.3
   * - ``u_ray_store``
     - 85.2, 29.3
     - 76.2, 32.3
   * - ``u_tri_staging``
     - 50.5, 101.7
     - 51.2, 95.2
   * - ``u_compactor``
     - 65.4, 97.6
     - 71.1, 83.8

Read buses
----------

Each row follows a read bus from the macro's pins through buffers to the
first gate or register, or a hit bank input back to its driving register.
Length is routed wire, power is switching power at TT on the workload, and
slack is the worst setup slack at SS through the bus.

.. list-table:: Read buses and hit bank ports, routed
   :header-rows: 1

   * - Bus
     - Bits
     - Length 1.0 (um)
     - Length 1.1 (um)
     - Power 1.0 (uW)
     - Power 1.1 (uW)
     - Slack 1.0 (ps)
     - Slack 1.1 (ps)
   * - ``u_tri_bank0`` read
     - 256
     - 18,477
     - 16,443
     - 62.1
     - 51.3
     - +735.2
     - +758.2
   * - ``u_tri_bank1`` read
     - 64
     - 2,871
     - 3,177
     - 9.8
     - 11.4
     - +748.3
     - +767.3
   * - ``u_ray_bank0`` read
     - 230
     - 39,453
     - 39,390
     - 1.4
     - 1.4
     - +517.1
     - +551.3
   * - ``u_ray_bank1`` read
     - 230
     - 1,476
     - 1,884
     - 0.1
     - 0.1
     - +605.8
     - +595.5
   * - ``u_ray_bank2`` read
     - 230
     - 1,864
     - 2,363
     - 0.1
     - 0.1
     - +639.3
     - +644.4
   * - ``u_ray_bank3`` read
     - 230
     - 12,873
     - 13,006
     - 0.4
     - 0.4
     - +648.8
     - +649.5
   * - ``u_hit_bank0`` read
     - 64
     - 2,255
     - 2,259
     - 0.5
     - 0.5
     - +120.9
     - +126.1
   * - ``u_hit_bank1`` read
     - 64
     - 2,756
     - 3,650
     - 0.7
     - 1.0
     - +136.7
     - +124.0
   * - Hit bank write data
     - 64
     - 1,581
     - 1,382
     - 6.0
     - 5.8
     - +115.5
     - +111.0
   * - Hit bank write address and enables
     - 16
     - 813
     - 426
     - 1.8
     - 1.4
     - +520.2
     - +579.7
   * - Hit bank read address and enables
     - 16
     - 502
     - 269
     - 1.1
     - 0.9
     - +396.7
     - +386.9
   * - All
     -
     - 84,921
     - 84,251
     - 84.0
     - 74.3
     -
     -

The release 1.0 figures come from the same script on the release 1.0 layout
with the activity of its own sign-off run. Nearly half the wire is the bus
of ``u_ray_bank0``, which crosses the die to the ray store's bank select
beside the three east banks, 171 um a bit. The ray banks' read data toggles
about 1e5 times a second on the workload, so that wire costs 1.4 uW. The
staging bank 0 bus carries most of the switching power and ends at the
dispatcher's operand registers.

Guiding the lanes
-----------------

``make runs-trial-lanes`` (``scripts/trial_lane_guide``) places the release build
again with the lanes' registers held to the centre (x 70 to 160 um, y 45 to
125 um, an inclusive region of OpenROAD's placer), and measures the read
buses of both placements on global routes. The activity was that of the
release 1.0 sign-off, since the release 1.1 run's was not yet written; the
RTL and the workload are the same.

.. list-table:: Lanes held to the centre against the placer's arrangement, release 1.1 build
   :header-rows: 1

   * - Figure
     - Placer's arrangement
     - Lanes held to the centre
   * - Worst setup slack at SS, placed
     - +47.2 ps
     - -60.4 ps (TNS -928 ps)
   * - Read buses and hit bank ports, global route length
     - 88,436 um
     - 79,959 um
   * - Their switching power at TT
     - 79.8 uW
     - 39.0 uW
   * - Staging bank 0 read bus length
     - 17,204 um
     - 5,980 um
   * - Hit bank write data, worst setup slack at SS
     - +168.1 ps
     - +124.8 ps

The guide pulled the dispatcher to the staging banks, which shortened the
staging read bus, but it packed the lanes' logic along the region's edges,
and setup failed by 60 ps. The bus power it saves is 0.05% of the block's
power, so the placer's arrangement stands and the specification says so. The
trial was not routed.

Worst setup paths at SS
-----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Start point
     - End point
     - Slack (ps)
     - Next step
   * - ``u_lane1``
     - ``phase[4]``
     - ``g_add[1].u_add.s1_shift[0]``
     - +25.9
     - The phase register selects the aligner's operands; give each adder its own copy of the phase bit.
   * - ``u_lane1``
     - ``phase[4]``
     - ``g_add[1].u_add.s1_shift[3]``
     - +26.9
     - Same register.
   * - ``u_lane1``
     - ``phase[4]``
     - ``g_add[1].u_add.s1_shift[1]``
     - +28.1
     - Same register.
   * - ``u_lane1``
     - ``phase[4]``
     - ``g_add[1].u_add.s1_shift[2]``
     - +28.4
     - Same register.
   * - ``u_lane1``
     - ``phase[4]``
     - ``g_add[1].u_add.s1_shift[4]``
     - +28.6
     - Same register.
   * - ``u_lane1``
     - ``mul_a0_select[4]``
     - ``g_mul[0].u_mul.s1_high[16]``
     - +36.5
     - The multiplier's operand select fans out to 32 bits; duplicate it for the high half.
   * - ``u_lane0``
     - ``mul_b1_select[0]``
     - ``g_mul[1].u_mul.s1_high[31]``
     - +37.3
     - Same kind of select in lane 0.
   * - ``u_lane0``
     - ``mul_b1_select[0]``
     - ``g_mul[1].u_mul.s1_high[30]``
     - +37.4
     - Same register.
   * - ``u_lane1``
     - ``g_mul[1].u_mul.s2_fraction[0]``
     - ``g_mul[1].u_mul.s3_exponent[9]``
     - +37.5
     - The sticky OR of the product is a chain of OR gates; map it as a balanced tree.
   * - ``u_lane1``
     - ``g_mul[0].u_mul.s2_fraction[0]``
     - ``g_mul[0].u_mul.s3_exponent[9]``
     - +37.5
     - Same OR chain in the other multiplier.

Worst hold paths at FF
----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Start point
     - End point
     - Slack (ps)
     - Next step
   * - ``port>u_lane0``
     - ``scan_in[2]``
     - ``g_add[0].u_add.s3_exponent[3]/SI``
     - +4.5
     - Scan input in functional mode, where it has a 0 ps minimum input delay like the other ports; a delay cell as its port buffer would give it margin.
   * - ``port>u_axi_regs``
     - ``s_axi_rready``
     - ``rvalid_q/D``
     - +4.7
     - AXI handshake input straight into its register; the fabric clock's 60 ps uncertainty is met with 4.7 ps left.
   * - ``port>u_axi_regs``
     - ``s_axi_bready``
     - ``bvalid_q/D``
     - +5.2
     - Same as above.
   * - ``u_axi_regs``
     - ``wready_q``
     - ``awready_q/SI``
     - +5.2
     - Scan hop under one leaf buffer.
   * - ``u_ray_store>u_lane1``
     - ``read_data_q[57]``
     - ``hold[9][12]/SI``
     - +5.4
     - Scan hop between the ray store and lane 1.

Every slack includes the 30 ps setup or 10 ps hold uncertainty.
