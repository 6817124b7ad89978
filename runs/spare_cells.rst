Spare cells
===========

The release 1.1 layout carries 54 spare clusters of fifteen cells, added by
the flow after global placement (specification, section Spare cells). The
tables below come from ``make runs-spares`` on the routed layout of the
release run (``runs/signoff_release11.rst``); ``scripts/spare_report.py``
wrote them from ``build/finish/kunene_rti.def``.

Each cluster stands at the median of a slice of one unit's registers, and the
table counts a cluster for the unit of its nearest register, so the stream
stages, whose strips hold no spare, get none of their own. Their registers
reach a cluster of the neighbouring units within 27 um. Half of all
registers have a cluster within 9 um and nine in ten within 18 um.

A fix that needs a flop takes one of a cluster's three scan flops, whose
clock is already on the tree. A fix that needs a multiplexer takes an AO22
and an inverter of the same cluster. Every change is made on M2 to M7 and
the vias V1 to V6, and the mended layout goes through the whole sign-off
again. No sign-off check needed an entry for the spares in the release run:
equivalence proved all 11,247 functional registers and counted none of the
162 spare flops among them, and the structure check found no undriven net or
unlisted constant among them. The tables are generated; do not edit them by
hand.

.. list-table:: Registers to the nearest spare cluster centroid (Manhattan distance of cell centres)
   :header-rows: 1

   * - Unit
     - Registers
     - Clusters nearest to its registers
     - Median um
     - 90th percentile um
     - Maximum um
   * - u_lane0
     - 2,047
     - 9
     - 9.21
     - 16.99
     - 35.00
   * - u_lane1
     - 2,047
     - 8
     - 10.78
     - 21.04
     - 33.90
   * - u_dispatcher
     - 1,215
     - 5
     - 9.32
     - 18.19
     - 24.62
   * - u_recip_unit
     - 754
     - 6
     - 9.86
     - 16.47
     - 21.55
   * - u_hit_update
     - 615
     - 4
     - 7.41
     - 11.99
     - 22.87
   * - u_compactor
     - 433
     - 2
     - 7.00
     - 11.56
     - 14.72
   * - u_node_queue
     - 393
     - 3
     - 6.50
     - 10.11
     - 20.07
   * - u_ray_store
     - 792
     - 5
     - 8.59
     - 14.99
     - 22.23
   * - u_tri_staging
     - 742
     - 2
     - 10.00
     - 18.09
     - 24.10
   * - u_stream_pipe
     - 841
     - 0
     - 14.22
     - 21.28
     - 27.43
   * - u_drain
     - 571
     - 3
     - 7.44
     - 11.53
     - 15.20
   * - u_axi_regs
     - 350
     - 2
     - 7.70
     - 12.99
     - 17.65
   * - u_retire
     - 443
     - 5
     - 6.28
     - 10.01
     - 13.66
   * - top
     - 4
     - 0
     - 10.14
     - 14.43
     - 16.17
   * - all
     - 11,247
     - 54
     - 9.01
     - 17.61
     - 35.00

.. list-table:: Spare cells
   :header-rows: 1

   * - Kind
     - Cells
     - Masters
     - Area um2
   * - ao22
     - 108
     - AO22x1_ASAP7_75t_L
     - 14.17
   * - buf
     - 54
     - BUFx4_ASAP7_75t_L
     - 5.51
   * - flop
     - 162
     - SDFHx1_ASAP7_75t_L
     - 59.05
   * - inv
     - 108
     - INVx2_ASAP7_75t_L
     - 6.30
   * - nand2
     - 108
     - NAND2x1_ASAP7_75t_L
     - 9.45
   * - nor2
     - 108
     - NOR2x1_ASAP7_75t_L
     - 9.45
   * - oai22
     - 54
     - OAI22x1_ASAP7_75t_L
     - 7.87
   * - tie
     - 54
     - TIELOx1_ASAP7_75t_L
     - 2.36
   * - xor2
     - 54
     - XOR2x1_ASAP7_75t_L
     - 9.45
   * - all (54 clusters)
     - 810
     - -
     - 123.61

The spare cells take 1.432% of the 8,628.94 um2 of the layout's 56,640 standard cells, which count every cell but fillers, decaps, taps, end caps and macros.
