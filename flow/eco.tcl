# Kunene-RTI timing ECO

source flow/settings.tcl
source flow/extract.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(LAYOUT_THREADS)

# Read three corners
# The macros have one view, which serves every corner. TT joins SS and FF
# here, because the specification's hold margin holds at TT too.
set corners {slow typical fast}
define_corners {*}$corners
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner typical [string map {_SS_ _TT_} $lib]
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $build/route/$top.odb
set ::clock_tree_built 1

# Read the parasitics ahead of the constraints
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read, so the parasitics come first,
# as in sign-off. Picked on estimates, that register sat 2.6 ps (FF) to
# 6.6 ps (SS) off the extracted mean.
foreach corner $corners { read_spef -corner $corner $build/route/$top.spef }
read_sdc flow/kunene_rti.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set out $build/eco
file mkdir $out

# Keep the shift paths timed
unset_case_analysis [get_ports scan_en]

# Time the hold of the scan enable
# In shift the tester may move scan_en right at the clock edge, as the shift
# constraints allow, so its paths get hold repair here too.
set_input_delay -min 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
set_dont_use $dont_use_cells

# Report the routed slack at every corner
# Hold under the margin is repaired to the margin. The flow times the layout
# as sign-off does, with the same extraction and the parasitics read before
# the constraints.
set margins [list max 0.0 min $hold_margin]
set misses 0
foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        puts [format "eco: before, %s %s wns %.1f ps tns %.1f ps" $corner [dict get {max setup min hold} $side] \
            $slack [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        if {$slack < [dict get $margins $side]} { incr misses }
    }
}

if {$misses == 0} {
    puts "eco: nothing to repair"
    write_db $out/$top.odb
    write_def $out/$top.def
    file copy -force $build/route/$top.spef $out/$top.spef
} else {
    # Remember every cell's master and place
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Repair on the extracted wires
    global_route -start_incremental
    repair_timing -setup
    set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
    unset_dont_use $hold_cells
    set cells_before [llength [$block getInsts]]
    repair_hold_misses $hold_margin
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use $dont_use_cells
    puts "eco: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

    # Legalize only the new and resized cells
    # Unchanged cells are locked, so that their wires stay valid.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    # Unroute the nets at changed cells
    # The router keeps wires that no longer reach their pins, so every net of
    # a new, resized or moved cell is routed again.
    set changed 0
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq \
                [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: $changed cells changed, [dict size $nets] nets to route again"

    # Route the changes
    global_route -end_incremental -congestion_report_file $out/congestion.rpt
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $out/drc.rpt
    check_antennas -report_file $out/antenna.rpt

    write_db $out/$top.odb
    write_def $out/$top.def

    # Report timing on extracted wires
    extract_routed $out/$top.def $out/$top.spef
    foreach corner $corners { read_spef -corner $corner $out/$top.spef }
    read_sdc flow/kunene_rti.func.sdc
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    set_input_delay -min 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]
}

foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        puts [format "eco: after, %s %s wns %.1f ps tns %.1f ps" $corner [dict get {max setup min hold} $side] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    report_checks -path_delay max -scenes $corner -group_path_count 5 > $out/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 > $out/hold_$corner.rpt
}
