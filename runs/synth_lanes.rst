First synthesis and the lane count
==================================

Run: ``make synth`` on commit 4e32ffa, ASAP7 SS libraries with LVT first and
SLVT allowed, hierarchy kept for the count. The same RTL was synthesized at
``LANES`` 1, 2 and 3 to choose the parameter.

.. list-table:: Cells per unit at ``LANES`` = 2
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Area (um2)
   * - ``test_lane``
     - 2
     - 22,878
     - 3,224.8
   * - ``recip_unit``
     - 1
     - 5,330
     - 724.5
   * - ``dispatcher``
     - 1
     - 3,856
     - 575.1
   * - ``ray_store`` (with 4 macros)
     - 1
     - 3,048
     - 6,510.9
   * - ``hit_update`` (with 2 macros)
     - 1
     - 2,582
     - 906.0
   * - ``retire``
     - 1
     - 2,272
     - 303.3
   * - ``tri_staging`` (with 2 macros)
     - 1
     - 1,904
     - 3,328.0
   * - ``drain``
     - 1
     - 1,809
     - 267.9
   * - ``stream_pipe``
     - 1
     - 1,708
     - 285.4
   * - ``compactor``
     - 1
     - 1,608
     - 229.5
   * - ``node_queue``
     - 1
     - 1,541
     - 211.8
   * - ``axi_regs``
     - 1
     - 1,317
     - 189.3
   * - top level
     - 1
     - 21
     - 2.4

.. list-table:: Lane count
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Distance from 52,000
   * - 1
     - 36,408
     - 15,592
   * - 2
     - 49,874
     - 2,126
   * - 3
     - 63,575
     - 11,575

``LANES`` stays at 2, which also gives the throughput target of one test every
5 cycles. A lane came out at about 11,500 cells against 16,000 in the plan,
because its 28 hold registers are shared between values whose lifetimes do not
overlap in the modulo schedule. The dispatcher (3,856 against 2,500) and the
reciprocal (5,330 against 4,000) are over their estimates. Every register of
ASAP7's small flops has an inverted output only, and keeping the stored
polarity adds an inverter to each, which accounts for most of the difference.

The synthesized netlist holds 11,247 registers, all ``DFFHQN*``, and 7,104 um2
of cell area. The floorplan sizes the core on the area after the scan swap
(7,924 um2).
