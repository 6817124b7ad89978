# Kunene-RTI layout settings

# Design and folders
set top kunene_rti
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# Technology and cells
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram7_64x256.lef $platform/lef/fakeregfile_128x64.lef]
set slow_libs {}
foreach tag {LVT SLVT} {
    lappend slow_libs \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
lappend slow_libs $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_128x64.lib
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* *_ASAP7_75t_R}

# Hold delay cells
# The thin cells are barred for pin access, which also bars the kit's delay
# cells. Hold repair alone may use the LVT ones: one HB4xp67 delays about
# 30 ps at FF in the area of a BUFx2, which delays 11 ps, so a port input or
# scan hop takes one cell instead of a chain of buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Hold margin
# The specification keeps 6 ps of hold in every mode and corner, and a row of
# copies timed flat reads hold inside a copy a few picoseconds worse. The
# flow's hold has read up to 0.9 ps above sign-off's, so both repairs aim at
# 7 ps, and the ECO repairs any endpoint under it.
set hold_margin 7.0

# Outline
# The outline is fixed at RTL freeze: 3:2 at 52% starting utilization of the
# frozen scan netlist gave this die. Later hold cells or ECOs move the
# utilization, which the floorplan check reports, never the outline, so
# abutted copies keep their pattern. The width is a whole number of sites
# (0.054) and of reserved M7 periods (0.192), the height a whole number of
# row pairs.
set die_width 229.824
set die_height 154.440
set die_width_step 1.728
set die_height_step 0.54
set core_margin_x 1.728
set core_margin_y 1.62

# Starting utilization
# The floorplan reports how far the frozen outline lies from the 52% and 3:2
# targets for the cells it is given.
set core_utilization 0.52
set core_aspect 1.5
set utilization_tolerance 0.005
set aspect_tolerance 0.01

# Macros
# A column needs 3 x 46.8 + 2 x 2 = 144.4 um and keeps 2 um from the north
# and south edges of the core, so a core under 148.4 um moves the third macro
# of each column to the south edge. The hit banks face each other across a
# channel that holds the compare logic of the hit update.
set sram_master fakeram7_64x256
set regfile_master fakeregfile_128x64
set macro_spacing 2.0
set macro_edge_margin 2.0
set macro_halo 2.0
set west_column {u_tri_bank0 u_tri_bank1 u_ray_bank0}
set east_column {u_ray_bank3 u_ray_bank2 u_ray_bank1}
set hit_banks {u_hit_bank0 u_hit_bank1}
set hit_bank_channel 20.0

# Pins
# Stream pins use every second M6 track, so the 418 pins of one edge span
# 53.5 um, centred on the middle macro of each column.
set stream_layer M6
set stream_track_step 2
set edge_pin_layer M5
set pin_depth 0.5

# Taps
set tap_distance 25

# Stream stages
# Each stream pin's port buffer and its stage register stand in a strip just
# inside the macro column of their edge, in rows within the reach of the pin,
# so that the crossing of the full width lies between the two stages.
set stream_stage_width 10.0
set stream_stage_reach 1.5
set stream_stage_gap 0.108

# Hold the stages to their strips
# Repair and legalization may move a stage register a few rows after its
# placement, so the floorplan check allows twice the reach.
set stream_stage_tolerance 3.0

# Input port buffers
# The ports' minimum input delay of 0 counts from the early arrival of the
# reference register, while a port register captures on its late arrival.
# At FF the 5% derates on the 150 ps tree put 15 ps between the two, and with
# the 10 ps uncertainty and the flop's 6 ps hold time a stream or launch input
# needs about 31 ps from its pin to its register. A buffer gives 12 ps, so
# each of these ports gets a delay cell as its port buffer, which gives 30 to
# 36 ps at FF.
set input_delay_ports {tri_in_* node_in_* launch_data*}
set input_delay_buffer HB4xp67_ASAP7_75t_L

# Power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_width 0.032
set m7_pitch 5.376
set m6_m7_cut_pitch 0.078

# Reserved M7 tracks
set reserved_layer M7
set reserved_period 3
set reserved_phase 0

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Placement
set place_density 0.60

# Spare cells
# Clusters of tied gates and flops for metal-only fixes, shared among the
# units by their registers. The count is release 1.1's, 1.5% of its cell area
# at placement, so that every layout of this outline carries the same spares.
set spare_clusters 54
set spare_cluster {
    flop SDFHx1_ASAP7_75t_L 3
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    inv INVx2_ASAP7_75t_L 2
    ao22 AO22x1_ASAP7_75t_L 2
    oai22 OAI22x1_ASAP7_75t_L 1
    xor2 XOR2x1_ASAP7_75t_L 1
    buf BUFx4_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
