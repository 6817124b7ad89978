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
