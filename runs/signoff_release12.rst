Release 1.2 run
===============

Release 1.2 is release 1.1's routed layout changed in metal and vias alone:
``STATUS[1]`` (dispatch stopped and no test in flight) and function revision
1.1 in ``ID``, built from 37 spare cells (specification at commit 13f0efc,
section Metal change of release 1.2). One build folder holds both releases:
``make signoff`` rebuilds release 1.1 with its unchanged flow, applies
``eco/status_flag.tcl`` to its routed database, and signs off both
configurations. Every release 1.2 figure of that release's README came from
this run. ``layout_r12.png`` is the changed layout as the metal change draws
it (``build/r12/finish/kunene_rti.png``).
At this scale it cannot be told from release 1.1's.

Steps
-----

1. The change was developed on a copy of the release 1.1 build folder. What
   failed on the way is listed at the end.
2. On that folder, once the tools include had changed, make rebuilt release
   1.1 from synthesis. The routed DEF and netlist came out byte for byte
   equal to release 1.1's (SHA-256 ``df076686...`` and ``e8eea0ac...``).
   ``make eco-synth views-r12 update-views-r12`` and ``signoff run
   signoff/kunene_rti_r12.toml --record`` followed: SIGNOFF PASS from 21:37
   to 22:04, 30 checks passed, record, antenna, levels and faults not
   applicable. The figures went into ``runs/signoff.csv`` under the name
   ``kunene_rti_r12`` and the views into ``views/r12/`` (commit 65eeed6).
   The ``kunene_rti`` rows stayed as they were.
3. A fresh clone of commit efcafe3 with an empty build folder ran ``make
   finish views signoff-own eco-synth eco-layout views-r12
   signoff-own-r12`` from 21:26 to 21:58: release 1.1's flow, its views and
   own checks, the patched synthesis, the metal change, release 1.2's views
   and the own checks of the changed layout with every bad case. The changed
   layout's DEF equals that of step 2 (``8079866b...``).
4. The clone, updated to commit 65eeed6, ran ``make signoff
   SIGNOFF_ARGS=--release`` on the same build from 22:05. No stage was out of
   date. The own checks of both layouts ran again and passed, each failing
   on its bad cases, then both sign-offs. ``signoff/kunene_rti.toml`` gave
   SIGNOFF PASS, 30 checks passed (``record`` 17 of 17, ``rebuilt`` 10 of
   10; frozen, antenna, levels and faults not applicable), with every
   figure equal to release 1.1's release run apart from the time of the RTL
   simulation. So the rebuilt start database is release 1.1's signed-off
   layout. ``signoff/kunene_rti_r12.toml`` gave SIGNOFF PASS, 31 checks
   passed (``frozen`` 15 of 15, ``goals`` 6 of 6, ``rebuilt`` 10 of 10,
   ``record`` 20 of 20; antenna, levels and faults not applicable), with
   figures equal to the recording run's. The make run ended at 23:16 with
   exit 0.

Spare cells used
----------------

``make runs-record-r12`` (``scripts/eco_figures.py``) counts the cells from
``build/r12/finish/spares_used.tsv``. Of the 810 spares, 37 are used, in
nine clusters.

.. list-table:: Spares by kind
   :header-rows: 1

   * - Kind
     - Used
     - Use
   * - SDFHx1
     - 3
     - ``idle_state`` (``spare_06_flop_0``) and the two synchronizer stages
       (``spare_01_flop_1``, ``spare_01_flop_0``)
   * - NAND2x1
     - 8
     - AND tree of the in-flight terms
   * - NOR2x1
     - 11
     - AND tree, the lanes' enables, the two read loads, an inverter with an
       input tied low after ``idle_state``, and inverter pairs of the hold
       delay
   * - OAI22x1
     - 3
     - AND tree (as NAND2) and an inverter pair of the hold delay
   * - INVx2
     - 4
     - after the first synchronizer stage, and hold delay
   * - AO22x1
     - 4
     - ``STATUS[1]`` and ``ID[0]`` into the read data, and two buffers of the
       hold delay
   * - BUFx4, XOR2x1
     - 2 each
     - hold delay

.. list-table:: Spares by cluster
   :header-rows: 1

   * - Cluster
     - Used
     - Near
   * - ``spare_00``, ``spare_01``
     - 8, 11
     - the register block: the synchronizer, the read data and every hold
       delay cell
   * - ``spare_06``
     - 5
     - the dispatcher: ``idle_state`` and the last levels of the tree
   * - ``spare_08``, ``spare_15``, ``spare_28``, ``spare_41``, ``spare_44``,
       ``spare_45``
     - 1, 1, 2, 2, 5, 2
     - the lanes' clock gates, the reciprocal, the hit update and the
       operand buffers

Nets and wire
-------------

The change adds 37 nets and reroutes 36: the term registers' QN nets, the
two decodes, the old next-state nets of ``rdata_q[0]`` and ``rdata_q[1]``,
the ``core_clk`` leaf that lost two flops, the ``s_axi_aclk`` leaf that
gained them, and the tie nets of the nine clusters. The other wires stayed.
The global route of these nets left no congestion marker, and the router
left no rule violation.

.. list-table:: Wire and vias of the 73 touched nets (``make runs-record-r12``)
   :header-rows: 1

   * - Layer
     - Before (um)
     - After (um)
     - Vias before
     - Vias after
   * - M2 (V1 below it)
     - 87.7
     - 131.2
     - 353
     - 389
   * - M3 (V2)
     - 93.0
     - 274.8
     - 335
     - 447
   * - M4 (V3)
     - 39.3
     - 230.8
     - 68
     - 189
   * - M5 (V4)
     - 25.0
     - 388.6
     - 2
     - 114
   * - M6 (V5)
     - 0.1
     - 27.2
     - 2
     - 14
   * - M7 and above
     - 0
     - 0
     - 0
     - 0

The block's wire grew from 582,408 um to 583,215 um and its vias from
614,803 to 615,196 (sign-off figures). No M1 wire was drawn. Each new V1 via
lands on a cell's M1 pin.

Frozen layout
-------------

Sign-off's ``frozen`` check compares the changed layout with release 1.1's
routed DEF: ports, placement, base layers, pins, pin order, outline and the
clock tree unchanged, and no wire, via or fill on V0, V7 to V9, M8, M9 or
Pad. 15 of 15 items passed, the clock tree with the two listed exceptions.
Its figures: 0 cells added, 0 removed, 0 resized, 0 moved, 73 nets rerouted.
The four goals on those figures passed.

Timing, power and IR drop
-------------------------

.. list-table:: Worst slack by mode and corner, sign-off (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - func SS
     - +25.9
     - +25.9
     - +9.4
     - +9.0
   * - func TT
     - +215.4
     - +215.1
     - +5.5
     - +5.2
   * - func FF
     - +286.1
     - +285.8
     - +4.5
     - +4.2
   * - shift SS
     - +638.7
     - +588.3
     - +9.4
     - +9.0
   * - shift TT
     - +749.3
     - +714.7
     - +5.5
     - +5.2
   * - shift FF
     - +802.5
     - +782.5
     - +4.5
     - +4.2

The worst hold path is the one of release 1.1, ``scan_in[2]`` into
``u_lane0.g_add[0].u_add.s3_exponent[3]``, 0.3 ps thinner. The change
touched neither its cells nor its wires. Its input budget counts from the
mean ``core_clk`` arrival, which moved when two flops left the core tree.
The worst shift setup path is the crossing from the counter snapshot to
``rdata_q[0]`` under its 1 ns bound, which now passes the AO22 of ``ID[0]``.
The flow's timer gave the new fabric hops these worst hold slacks at the two
corners on the extracted layout: synchronizer stage to stage +18.1 ps,
second stage into ``rdata_q[1]`` +19.9 ps, the pending read +28.5 ps, the
``STATUS`` decode +22.1 ps and the ``ID`` decode +21.5 ps.

Power at TT on the workload is 76.28 mW against 76.27 mW (switching 12.619
against 12.616 mW). The static drop is unchanged: 1.19% (8.36 mV) on VDD
and 0.75% (5.26 mV) on VSS.

Clock trees
-----------

.. list-table:: Register clock pins, ``make runs-record-r12`` (``scripts/clock_trees.tcl``) and sign-off ``clocks``
   :header-rows: 1

   * - Tree and corner
     - Registers 1.1 / 1.2
     - Earliest to latest (ps), 1.1
     - Earliest to latest (ps), 1.2
     - Port registers within the mean (ps), 1.1 / 1.2
   * - ``core_clk`` SS
     - 11,331 / 11,329
     - 263.2 to 293.8 (mean 280.6)
     - 263.3 to 294.1 (mean 280.6)
     - 16.3 / 16.3
   * - ``core_clk`` FF
     - 11,331 / 11,329
     - 152.1 to 176.4 (mean 164.1)
     - 152.1 to 176.4 (mean 164.1)
     - 11.5 / 11.5
   * - ``s_axi_aclk`` SS
     - 78 / 80
     - 63.1 to 64.4 (mean 63.8)
     - 63.4 to 64.7 (mean 64.0)
     - 0.53 / 0.47
   * - ``s_axi_aclk`` FF
     - 78 / 80
     - 37.2 to 38.2 (mean 37.7)
     - 37.3 to 38.3 (mean 37.8)
     - 0.49 / 0.45

The register counts include the spare flops, which stay on the tree. The
port register spread is sign-off's ``port_skew`` item of each clock. Sign-off
gives the mean insertion of ``core_clk`` as 261.7 ps at SS in both releases
(it counts from the clock pin, with the gated branches weighted as its
``clocks`` check does), and of ``s_axi_aclk`` 59.2 ps before and 59.4 ps
after.

Stage times
-----------

.. list-table:: The clean clone of step 3, 8 threads (file times)
   :header-rows: 1

   * - Stage
     - Time
   * - release 1.1 from synthesis to fill, GDS and picture
     - 8 min 46 s
   * - release 1.1 views and own checks
     - 8 min 15 s
   * - patched synthesis (``eco-synth``)
     - 10 s
   * - the metal change (``eco-layout``), GDS and picture included
     - 2 min 13 s
   * - release 1.2 views
     - 1 min 3 s
   * - release 1.2 own checks and spare lists
     - 9 min 34 s
   * - own checks of both layouts again, in ``make signoff``
     - 18 min 30 s
   * - ``signoff/kunene_rti.toml --release``
     - 26 min 26 s (1,586 s by its report)
   * - ``signoff/kunene_rti_r12.toml --release``
     - 25 min 5 s (1,505 s by its report)

What failed on the way
----------------------

* The spare gates and tie nets are kept from repair, and the first trial
  stopped at the first edit (ODB-0370). The script now lifts the mark for
  each edit and sets it again.
* The first hold repair took the nearest buffer of any cluster before an
  inverter pair, and one delay cell came from ``spare_53``, 36 um from the
  register block. The repair now takes the nearer of a buffer and an
  inverter pair, and every delay cell stands in ``spare_00`` or
  ``spare_01``.
* The congestion report of the incremental route repeated the markers of
  release 1.1's last global route. The script clears them first, so the
  report holds this route's alone: none.
* The first ``[frozen]`` table listed the metal-fix layers as held, and
  every one of them failed. With M1 held, 69 new V1 vias failed on their M1
  landings, since every spare pin is on M1. The held layers are now V0, V7
  to V9, M8, M9 and Pad, and the specification names M1 via landings among
  the metal-fix layers (review finding DR-40).
* The derived latency text gave a hit 11 more in-flight cycles than a miss.
  The testbench measured 10 at the ports (``flag_hit_extra_cycles``), and the
  stage count agrees: the reciprocal takes the hit in the lane's last
  counted cycle. The interface gives 10.

Not done or not checked here: the three new flops stay off the scan chains
(specification at commit 13f0efc, section Scan test of the flag), so only the
``idle`` pattern tests them. DRC ran on 74 of 368 windows as for release 1.1.
The SRAM views are typical only, and one set of RC rules serves both corners.
