# Kunene-RTI placement

set previous scan
source flow/load.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Buffer the ports
buffer_ports

# Buffer the inputs that buffer_ports passed over
# It left two bits of the static core_id strap driving gates directly.
set clock_ports {core_clk s_axi_aclk}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set port [$bterm getName]
        puts "place: buffer input $port"
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
            -buffer_name port_buffer -net_name port_net
    }
}

# Place globally, timing-driven
global_placement -timing_driven -density $place_density

# Keep the port buffers at their pins
# Timing repair would otherwise replace them with buffers near their loads,
# and a stream input then showed 27 fF to the copy that drives it. Each port
# buffer, or the inverter that timing-driven placement put in its place,
# moves to the nearest place beside its pin outside the macro halos, and its
# port net is kept from repair. The scan ports are left to the stitching,
# which wires them afresh.
set block [ord::get_db_block]
set core [$block getCoreArea]
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $clock_ports || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[regexp {^scan_(in|out)\[} [$bterm getName]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set pin [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
    foreach box $keep_outs {
        lassign $box box_left box_bottom box_right box_top
        if {$x < $box_left || $x > $box_right || $y < $box_bottom || $y > $box_top} continue
        set moves [list [list [expr {$x - $box_left}] [expr {$box_left - [[$inst getMaster] getWidth]}] $y] \
            [list [expr {$box_right - $x}] $box_right $y] \
            [list [expr {$y - $box_bottom}] $x [expr {$box_bottom - [[$inst getMaster] getHeight]}]] \
            [list [expr {$box_top - $y}] $x $box_top]]
        set inside {}
        foreach move $moves {
            lassign $move distance new_x new_y
            if {$new_x >= [$core xMin] && $new_x + [[$inst getMaster] getWidth] <= [$core xMax]
                    && $new_y >= [$core yMin] && $new_y + [[$inst getMaster] getHeight] <= [$core yMax]} {
                lappend inside $move
            }
        }
        lassign [lindex [lsort -integer -index 0 $inside] 0] distance x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr kept
}
puts "place: $kept port buffers kept beside their pins"

# Repair slew, load and fanout
# The scan enable is held by case analysis in this mode, but it still needs
# a buffer tree for shift, so its port net is repaired too.
estimate_parasitics -placement
repair_design -case_ports

# Legalize
detailed_placement
check_placement

# Connect the new cells to the supplies
global_connect

# Report timing at SS
set reports $build/place
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports/timing.rpt
report_tns -digits 1 >> $reports/timing.rpt
report_worst_slack -min -digits 1 >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/timing.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 5 -digits 1 > $reports/paths.rpt
report_checks -path_delay max -path_group s_axi_aclk -group_path_count 2 -digits 1 >> $reports/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
report_design_area > $reports/area.rpt

save_stage place
write_verilog $build/place/$top.v
