Timing at 1,100 MHz
===================

Release 2.0 runs ``core_clk`` at 0.909 ns in release 1.1's outline, pins,
macro places, power grid and M7 reservation. This record follows the
layout from release 1.1's timed at the new period to the layout that the
release run signs off. Every figure is setup or hold slack at SS or FF with
the functional constraints at 909 ps (30 ps setup and 10 ps hold
uncertainty, 5% derates), from the flow's timer unless a row says
sign-off.

Release 1.1's layout at 909 ps
------------------------------

Release 1.1's routed database and its sign-off parasitics, timed at 909 ps
with the stream and south port budgets at 454.5 ps and 363.6 ps
(``scripts/worst_paths.tcl`` at SS), fail setup at 324 endpoints, worst
-65.6 ps. One path per endpoint, grouped by start and end register:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Worst (ps)
     - Endpoints under +30 ps
   * - lane ``phase[]``
     - adder ``s1_shift[]``
     - -65.6
     - 25
   * - lane ``mul_a0/b0/a1/b1_select[]``
     - multiplier ``s1_high[]``, ``s1_low[]``
     - -54.8
     - 179
   * - multiplier ``s2_fraction[0]``
     - multiplier ``s3_exponent[]``
     - -53.5
     - 13
   * - adder ``s1_shift[]``
     - adder ``s2_sum[]``
     - -49.5
     - 43
   * - reciprocal ``s1_x``, ``s3_x``, ``s3_t2``, ``s5_mant``, ``s7_product``
     - the next stage
     - -37.1
     - 101
   * - adder ``result[]``
     - lane ``exit_hit``
     - -36.4
     - 2
   * - multiplier ``s1_low[]``, ``s1_high[]``
     - multiplier ``s2_exponent[]``, ``s2_round_up``, ``s2_fraction[]``
     - -34.0
     - 75
   * - ``u_node_queue.entry_q``
     - ``u_compactor.head_tests[]``
     - -31.7
     - 25
   * - lane ``axis_y[]``
     - adder ``s1_shift[]``
     - -31.6
     - 5
   * - adder ``s3_fraction[]``, ``s3_guard``
     - adder ``result[]``
     - -25.6
     - 83
   * - ``u_retire.head[]``
     - ``u_retire.head_slots_full``
     - -25.5
     - 1
   * - ``u_hit_update.use_last``
     - hit bank ``wdata_in[]``
     - +20.0
     - 72

Synthesis at 909 ps
-------------------

The sources with release 1.2's function folded in, synthesized and laid out
at 909 ps with no RTL change, already met the period: synthesis took 13.6%
of its cells in SLVT against about 7% at 1.0 ns, and the repair stages
closed the rest.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
   * - placement, ideal clocks
     - +35.2
     - -25.3 (before repair)
   * - global routes
     - +15.1
     - +4.2
   * - routed, after the hold ECO
     - +33.8
     - +1.7
   * - sign-off, ``kunene_rti_1100`` (``--only slack``)
     - +34.1
     - +1.3

A whole sign-off of the 1,100 MHz configuration on that layout passed 28
checks and failed only ``rebuilt`` (no views built) and ``record`` (no
recorded figures), with 84.06 mW at TT on the workload. Its SLVT share was
12.8% of 57,553 logic cells. The own clock check then failed two SRAM
clock leads at FF (below).

RTL changes
-----------

The known causes were then taken out at their source, each for a path
class above, without a stage: register copies, logic moved between the
existing stages, and parallel compares in place of a compare after a
select. The lane keeps its four-stage pipes under an initiation interval of
10, and every cycle at the ports stays. Slack is the worst of the class at
placement (909 ps, ideal clocks, SS), before the change and in the final
RTL. Between two placements of nearly equal netlists a class moves by up to
20 to 30 ps of its own, so single figures are rough.

.. list-table::
   :header-rows: 1

   * - Change
     - Class
     - Before (ps)
     - Final RTL (ps)
   * - ``phase_add``, a copy of the lane's phase for each adder
     - phase to adder stage 1
     - +51.0
     - +96.9
   * - a copy of each multiplier operand select for each 16-bit half
     - select to multiplier stage 1
     - +44.5
     - +57.2
   * - the product's sticky bits from the partial products, without the
       carry chain
     - multiplier stage 1 to stage 2
     - +52.9
     - +69.0
   * - the adder's swap, shift and larger exponent from parallel compares
     - axis to adder stage 1
     - +39.1
     - +94.5
   * - a one-bit pre-shift in stage 1 and the sticky bit from a mask beside
       the shifter
     - alignment shift and add
     - +35.2
     - +75.3
   * - the rounding carry prepared in stage 3, both range checks picked by
       it
     - rounding into the exponent
     - +77.4
     - +57.3
   * - each node result's lane count taken on its way into the queue
     - queue to compactor
     - +36.1
     - +101.2
   * - the dispatcher's slot-full bit looked up a cycle early
     - slot pointer move (-58.0 ps in one placement)
     - +9.1
     - above +210
   * - the retire head's slot range by compares
     - retire head
     - +51.1
     - +68.2

Worst setup at placement rose from +35.2 to +46.1 ps, and synthesis then
took 10.3% SLVT against 13.6%: it closes to its own estimate with a few
picoseconds to spare, so removed depth comes back as smaller LVT cells
more than as slack. The outline is fixed, and the retimed netlist fills
52.47% of the core against the 52% starting utilization with its 0.5%
tolerance. Four more changes moved their paths but were taken out again
for area: the vertices sorted by axis at load (+105 um2), the multiplier
and the adder operands chosen a cycle early (+97 and +240 um2) and the
multiplier's exponent plus one in stage 1 (+35 um2, no gain). The
reciprocal's single-stage products are now the worst class at placement
(+46.1 ps); their final adders are ripple chains that met synthesis's
estimate, and no change within the area left was found.

The model's 94 checks, the testbench (16 runs), the equivalence of the
synthesized netlist with the RTL, and a comparison of the old and the new
test lane and FP pipes over 3 million random operand pairs (outside the
repository) passed. The default mutant draw left one survivor in the new
adder logic, the shift clamp of an exponent difference above 31 with b the
larger operand held at 0 in lane 1's adder 1; ``make check-fp-units`` now
fails on it.

Routed, the retimed layout came to +32.4 ps setup at SS and +2.0 ps hold
at FF in the flow's timer, with 7.2% SLVT, against +33.8 ps and 12.8% for
the unchanged RTL.

SRAM clock lead and spare cells
-------------------------------

The own clock check holds each SRAM clock pin's lead over the registers'
mean arrival to at least 35 ps at FF and at most 120 ps at SS. On the
layout of the unchanged RTL it failed twice:

.. code-block:: text

   check_clock: u_ray_store.u_ray_bank3.u_macro/clk lead 73.7 ps at SS, 33.3 ps at FF FAIL
   check_clock: u_tri_staging.u_tri_bank0.u_macro/clk lead 74.4 ps at SS, 34.5 ps at FF FAIL

The tree's taps near ray bank 3 give about 55 to 58 ps at FF on the trunk
and 32 to 33 ps on a leaf, and the hookup took the choice nearest the aim
of 45 ps, the leaf. Ten buffer sizes and six leaves in place of eight and
four gave the same choices. A lead under the window costs hold at the macro
inputs, while one over it costs setup, which the cap at SS bounds, so the
hookup now takes a choice under its inner window (40 to 50 ps at FF) only
where nothing reaches the window or above it. Ray bank 3 then hangs on the
trunk, 58.5 ps at FF and 109.6 ps at SS by the tree's estimate.

The flow also sized the spare clusters at 1.5% of the placed cell area,
which gave 55 clusters on the retimed netlist. The count is now fixed at
release 1.1's 54.

Final layout
------------

With the retimed RTL, the hookup change and 54 spare clusters, the layout
of the release run came to these figures (the 1,100 MHz sign-off's
recording run on commit ceca260, and the flow's own figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - Unchanged RTL
     - Release 2.0
   * - Setup SS, sign-off (ps)
     - +34.1
     - +26.0
   * - Hold FF, sign-off (ps)
     - +1.3
     - +5.7
   * - Setup SS at global routes, flow (ps)
     - +15.1
     - +12.1
   * - SLVT share of the logic cells
     - 12.8% (7,383 of 57,553)
     - 9.3% (5,372 of 57,666)
   * - Cells synthesized
     - 50,680
     - 50,906
   * - Hold cells
     - 1,229 (735 at the tree and on global routes, 494 in the ECO)
     - 1,108 (11 at the tree, 918 on global routes, 179 in the ECO)
   * - Power at TT, workload at 0.909 ns
     - 84.06 mW
     - 83.59 mW
   * - Gcell edges over the derated capacity
     - 13
     - 9

The ten worst setup endpoints of the release layout at SS, one path each
(``make runs-picture``, OpenROAD's timer on the routed DEF and the flow's
SPEF at 909 ps):

.. code-block:: text

   rank  startpoint                                  endpoint                                     slack (ps)
   1     u_lane0.g_add[1].u_add.result[1]            u_lane0.exit_hit                               26.0
   2     u_recip_unit.s5_mant[10]                    u_recip_unit.s6_middle[31]                     27.1
   3     u_lane0.phase_add[1][5]                     u_lane0.g_add[1].u_add.s1_steps[3]             33.3
   4     u_recip_unit.s3_x[3]                        u_recip_unit.s4_low[18]                        34.4
   5     u_recip_unit.s2_low[4]                      u_recip_unit.s3_t2[19]                         36.2
   6     u_lane0.phase_add[1][5]                     u_lane0.g_add[1].u_add.s1_steps[0]             37.2
   7     u_lane0.mul_a0_select[0][2]                 u_lane0.g_mul[0].u_mul.s1_low[34]              37.5
   8     u_recip_unit.s3_x[3]                        u_recip_unit.s4_low[19]                        38.1
   9     lane1.u_lane1.g_mul[0].u_mul.s2_fraction[0] lane1.u_lane1.g_mul[0].u_mul.s3_exponent[9]    38.2
   10    lane1.u_lane1.g_add[1].u_add.s1_steps[0]    lane1.u_lane1.g_add[1].u_add.s2_sum[27]        38.6

Every class of release 1.1's list at 909 ps now has at least +26 ps, and the
phase, select, sticky and rounding classes that missed by 34 to 66 ps are
at +33 to +38 ps. Ray bank 3's clock on
the trunk costs setup at its inputs; the routed margin fell from +32.4 ps
with the leaf hookup to +25.8 ps, and hold at FF rose from +2.0 to +5.7 ps.
