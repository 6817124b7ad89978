# Kunene-RTI routing

source flow/settings.tcl
source flow/port_buffers.tcl
source flow/extract.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(LAYOUT_THREADS)

# Read both corners
# The macros have one view, which serves both corners.
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $build/cts/$top.odb
set ::clock_tree_built 1
read_sdc flow/kunene_rti.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Keep the shift paths timed
# As at the clock tree, scan_en is freed so that repairs see the shift paths.
unset_case_analysis [get_ports scan_en]

# Time the hold of the scan enable
# In shift the tester may move scan_en right at the clock edge, as the shift
# constraints allow, so its paths get hold repair here too.
set_input_delay -min 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
set_dont_use $dont_use_cells

# Check that the reserved M7 tracks are still blocked
set reserved 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} { incr reserved }
}
if {$reserved == 0} { error "route: no $reserved_layer blockages in the database" }
puts "route: $reserved $reserved_layer track blockages kept"

# Derate routing capacity by layer
# M2 and M3 carry most of the pin access, so they are derated hardest. M7
# loses a third of its tracks to the blockages, which the router counts on
# its own.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1

# Route globally
set reports $build/route
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt

# Repair on global routes
# The repairs change the netlist, so the routes are updated afterwards. The
# constraints are read again on the routed estimate, so that the port
# budgets count from the register nearest its mean arrival. Hold is repaired
# at the endpoints under the margin alone. Left to itself the repair also
# pads every endpoint that meets the margin narrowly: about 1,000 cells at a
# margin of 0 here, and 822 cells for two endpoints under 1 ps in one ECO.
estimate_parasitics -global_routing
read_sdc flow/kunene_rti.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay -min 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]
global_route -start_incremental
set_stream_stage_status FIRM
repair_design
repair_timing -setup
set cells_before [llength [$block getInsts]]
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
unset_dont_use $hold_cells
repair_hold_misses $hold_margin
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
puts "route: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
set_stream_stage_status PLACED
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Report timing on global routes
estimate_parasitics -global_routing
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        puts [format "route: global routes, %s %s wns %.1f ps tns %.1f ps" $corner \
            [dict get {max setup min hold} $side] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}

# Repair antennas
# The ASAP7 LEF carries no antenna rules, so this finds nothing on this kit.
repair_antennas
check_antennas -report_file $reports/antenna_global.rpt

# Route in detail
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports/drc.rpt
check_antennas -report_file $reports/antenna.rpt

write_db $build/route/$top.odb
write_def $build/route/$top.def

# Report timing on extracted wires
extract_routed $build/route/$top.def $reports/$top.spef
foreach corner {slow fast} { read_spef -corner $corner $reports/$top.spef }
read_sdc flow/kunene_rti.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay -min 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        puts [format "route: extracted, %s %s wns %.1f ps tns %.1f ps" $corner \
            [dict get {max setup min hold} $side] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    report_checks -path_delay max -scenes $corner -group_path_count 5 > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
