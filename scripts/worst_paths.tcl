# Kunene-RTI worst paths by unit

source flow/settings.tcl

# Corner, check, path count and core period
# The functional constraints take the period from CORE_PERIOD_PS, so each
# grade's slack needs a run of its own.
foreach name {WORST_CORNER WORST_CHECK WORST_COUNT WORST_OUT CORE_PERIOD_PS} {
    if {![info exists ::env($name)]} { error "worst_paths: $name is not set" }
}
set period $::env(CORE_PERIOD_PS)
set corner $::env(WORST_CORNER)
set check $::env(WORST_CHECK)
set count $::env(WORST_COUNT)
if {$corner ni {SS TT FF}} { error "worst_paths: corner $corner is not SS, TT or FF" }
if {$check ni {setup hold}} { error "worst_paths: check $check is not setup or hold" }
set path_delay [dict get {setup max hold min} $check]

# Pick the layout and the parasitics
set layout $build/finish/$top.odb
if {[info exists ::env(WORST_LAYOUT)]} { set layout $::env(WORST_LAYOUT) }
set spef $build/signoff/$top/parasitics/$corner.spef
if {[info exists ::env(WORST_SPEF)]} { set spef $::env(WORST_SPEF) }
foreach file [list $layout $spef] {
    if {![file readable $file]} { error "worst_paths: cannot read $file" }
}

# Read every flavour of the corner
# The layout can hold cells of a flavour that the flow no longer picks, such
# as RVT clock gates, and a cell without a view would leave its clock
# unpropagated. The macros have a typical view only, which every corner reads.
puts "worst_paths: $check at $corner with core_clk at $period ps"
puts "worst_paths: $corner libraries"
set releases {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib}
foreach flavour {RVT LVT SLVT} {
    dict for {group release} $releases {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Read the layout
# A DEF suits a timer that cannot open the router's database.
puts "worst_paths: layout $layout"
if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $layout
} else {
    read_db $layout
}

# Read the parasitics
puts "worst_paths: parasitics $spef"
read_spef $spef

# Stop on parasitics that miss the layout
# Unused macro outputs and ports and the open outputs of the spare cells
# leave about 1,100 drivers without parasitics, and a SPEF of another layout
# leaves nearly all of them.
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "worst_paths: no parasitic annotation summary"
}
set nets [llength [[ord::get_db_block] getNets]]
puts "worst_paths: $unannotated of $nets nets without parasitics"
if {$unannotated > $nets / 10} { error "worst_paths: the parasitics do not fit the layout" }

# Time with the routed clock tree
# The port budgets refer to the mean register clock arrival, which the
# constraints look up only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc flow/$top.func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ps

# Stop on a register without a clock
with_output_to_variable text { check_setup -verbose -no_clock }
if {[regexp {(\d+) unclocked register} $text -> unclocked]} {
    error "worst_paths: $unclocked register clock pins have no clock"
}

# Name the unit of a pin
set units {u_lane0 u_lane1 u_dispatcher u_recip_unit u_hit_update u_compactor u_node_queue
    u_ray_store u_tri_staging u_stream_pipe u_drain u_axi_regs u_retire}
proc unit_of {name} {
    foreach part [lrange [split $name .] 0 end-1] {
        if {$part in $::units} { return $part }
    }
    if {[string first . $name] < 0 && [string first / $name] < 0} { return port }
    return top
}

# Collect one path per end point
# A register can end paths of several groups, so the list keeps the worst one
# of each end point across groups.
# WORST_TO, where set, limits the end points to the pins that it matches.
set to {}
if {[info exists ::env(WORST_TO)]} {
    set to_pins [get_pins -quiet $::env(WORST_TO)]
    if {![llength $to_pins]} { error "worst_paths: no pin matches $::env(WORST_TO)" }
    puts "worst_paths: [llength $to_pins] end points match $::env(WORST_TO)"
    set to [list -to $to_pins]
}
set ends [find_timing_paths -path_delay $path_delay {*}$to -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
set rows {}
set seen {}
foreach end $ends {
    set end_pin [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $end_pin]} continue
    dict set seen $end_pin 1
    set start_pin [get_full_name [get_property $end startpoint]]
    set start_unit [unit_of $start_pin]
    set end_unit [unit_of $end_pin]
    set unit $end_unit
    if {$start_unit ne $end_unit} { set unit "$start_unit>$end_unit" }
    lappend rows [list $unit $start_pin $end_pin [get_property $end slack]]
    if {[llength $rows] == $count} break
}
if {[llength $rows] < $count} {
    error "worst_paths: found [llength $rows] $check end points at $corner, wanted $count"
}

# Write the table
file mkdir [file dirname $::env(WORST_OUT)]
set out [open $::env(WORST_OUT) w]
puts $out "# generated by scripts/worst_paths.tcl: $check at $corner, core_clk $period ps, $layout, $spef"
puts $out [join {rank unit startpoint endpoint slack_ps} \t]
set rank 0
foreach row $rows {
    lassign $row unit start_pin end_pin slack
    incr rank
    set line [join [list $rank $unit $start_pin $end_pin [format %.1f $slack]] \t]
    puts $out $line
    puts "worst_paths: $line"
}
close $out
puts "worst_paths: wrote $::env(WORST_OUT)"
