# Kunene-RTI clock trees

source flow/settings.tcl

# Read both corners
# The macros have one view, which serves both corners.
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $build/stitch/$top.odb
read_sdc flow/kunene_rti.func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
set_dont_use $dont_use_cells

# Price clock wires on M5
# The platform's clock estimate is 51 ohm/um, where M5 has about 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# Left on, they would be balanced against the registers on a tree of their
# own. They are hung on the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {![get_property [sta::db_to_sta_pin $iterm] is_clock]} continue
        lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off the tree"

# Build both trees
# Skew is bounded because the registers on port paths must stay within
# 30 ps of the mean arrival.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -no_inverters -max_skew 30
report_cts

# Find the leaf buffers of a clock
# A leaf buffer drives register clock pins. Only those whose input reaches
# the clock port through buffers alone count, so that no SRAM is hung
# behind a clock gate.
proc ungated_leaf_buffers {port} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            set input_net [[$inst findITerm A] getNet]
            if {[$output getNet] eq "NULL" || $input_net eq "NULL"} continue
            set drives_registers 0
            foreach load [[$output getNet] getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]] \
                        && [[$load getMTerm] getName] eq "CLK"} {
                    set drives_registers 1
                    break
                }
            }
            if {!$drives_registers} continue
            set net $input_net
            while {$net ne $root} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
                set net [[[$driver getInst] findITerm A] getNet]
            }
            if {$net eq $root} { lappend leaves $inst }
        }
    }
    return $leaves
}

# Measure a clock pin at one corner
# The arrival is the midpoint of the early and late rising edges, as for the
# mean register arrival.
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "cts: no rising core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Give each SRAM a clock buffer of its own
# A macro clock pin loads 25 fF, as much as a whole leaf cluster, so it gets
# a strong buffer beside its pin instead of a long branch of a tree net.
set db [ord::get_db]
set sram_buffers {}
set macros {}
foreach entry $macro_clock_pins {
    dict lappend macros [lindex $entry 0] [lindex $entry 1]
}
dict for {name pins} $macros {
    set inst [$block findInst $name]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins { [$inst findITerm $pin] connect $net }
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
    set box [$inst getBBox]
    if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
        set x [expr {[$box xMax] + $dbu}]
    } else {
        set x [expr {[$box xMin] - $dbu - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set sram_buffers $name $buffer
}

# Hang the SRAM buffers above the leaves
# Each buffer is tried in eight sizes on the input nets of the leaf buffers
# near its macro and on the two nets above each, and keeps the net and size
# that bring its macro's lead at SS nearest the aim. The lead gives hold
# margin at the macro inputs and read time at the outputs. The clock pin
# slew limit is 60 ps at the typical corner, and cell slews at SS run about
# 1.5 times those at TT, so sizes are held to 75 ps at SS. Each hookup loads
# the tree that the others hang on, so later passes try again only the
# macros whose lead has left the inner window, which keeps room for the
# drift that routing brings.
set sram_lead_aim 37.5
set sram_lead_window {30.0 45.0}
set sram_buffer_sizes {}
foreach size {4 4f 5 6f 8 10 12 16f} { lappend sram_buffer_sizes BUFx${size}_ASAP7_75t_L }
set sram_max_slew 75.0
set candidate_leaves 4
set candidate_levels 3
set ::clock_tree_built 1
set leaves [ungated_leaf_buffers core_clk]

# Sample the register clock pins
# A hookup on a trunk net delays the registers below it, so each trial
# measures the mean arrival again, on every 25th register, offset to the
# full mean of the pass.
set sample {}
set count 0
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {![string match SDFH* [get_property [$pin instance] ref_name]]} continue
    if {[incr count] % 25 == 0} { lappend sample $pin }
}
proc sample_mean {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_pin_arrival $pin slow]}] }
    expr {$sum / [llength $pins]}
}

set probes {}
dict for {name pins} $macros {
    dict set probes $name [sta::db_to_sta_pin [[$block findInst $name] findITerm [lindex $pins 0]]]
}
set pending [dict keys $sram_buffers]
for {set pass 1} {$pass <= 4 && [llength $pending]} {incr pass} {
    estimate_parasitics -placement
    set offset [expr {[mean_clock_arrival core_clk slow] - [sample_mean $sample]}]
    foreach name $pending {
        set buffer [dict get $sram_buffers $name]
        set probe [dict get $probes $name]
        lassign [$buffer getLocation] x y
        set ranked [lsort -integer -index 0 [lmap leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf
        }]]
        set candidates {}
        foreach pair [lrange $ranked 0 [expr {$candidate_leaves - 1}]] {
            set net [[[lindex $pair 1] findITerm A] getNet]
            for {set level 0} {$level < $candidate_levels && $net ne "NULL"} {incr level} {
                if {$net ni $candidates} { lappend candidates $net }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
                set net [[[$driver getInst] findITerm A] getNet]
            }
        }
        set best ""
        foreach net $candidates {
            [$buffer findITerm A] connect $net
            foreach size $sram_buffer_sizes {
                $buffer swapMaster [$db findMaster $size]
                estimate_parasitics -placement
                set lead [expr {[sample_mean $sample] + $offset - [clock_pin_arrival $probe slow]}]
                if {[get_property $probe slew_max_rise] > $sram_max_slew} continue
                if {$best eq "" || abs($lead - $sram_lead_aim) < abs($best_lead - $sram_lead_aim)} {
                    set best $net
                    set best_size $size
                    set best_lead $lead
                }
            }
        }
        if {$best eq ""} { error "cts: no net and size for $name within the slew limit" }
        [$buffer findITerm A] connect $best
        $buffer swapMaster [$db findMaster $best_size]
        puts [format "cts: pass %d hangs %s on %s through %s, lead %.1f ps at SS" $pass $name \
            [$best getName] $best_size $best_lead]
    }

    # Find the macros that left the inner window
    estimate_parasitics -placement
    set mean [mean_clock_arrival core_clk slow]
    set pending {}
    dict for {name probe} $probes {
        set lead [expr {$mean - [clock_pin_arrival $probe slow]}]
        if {$lead < [lindex $sram_lead_window 0] || $lead > [lindex $sram_lead_window 1]} {
            lappend pending $name
        }
    }
    puts "cts: after pass $pass, [llength $pending] macros outside the inner window"
}
estimate_parasitics -placement
set_dont_touch [get_cells [lmap buffer [dict values $sram_buffers] { $buffer getName }]]

# Read the constraints again on the built tree
# Port delays now count from the mean register arrival.
read_sdc flow/kunene_rti.func.sdc
set_propagated_clock [all_clocks]

# Free the scan enable
# The functional constraints hold scan_en low, which hides the shift paths.
# Freed here, those paths get hold repair at the same uncertainty that the
# shift mode gives them.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement

# Measure the tree at both corners
foreach corner {slow fast} {
    set mean [mean_clock_arrival core_clk $corner]
    puts [format "cts: core_clk insertion at %s %.1f ps" $corner $mean]
    foreach entry $macro_clock_pins {
        lassign $entry name pin_name
        set arrival [clock_pin_arrival [get_pins $name/$pin_name] $corner]
        puts [format "cts: %s/%s at %s leads the registers by %.1f ps" $name $pin_name $corner \
            [expr {$mean - $arrival}]]
    }
}
report_clock_skew

# Repair slew, load and setup
repair_design
repair_timing -setup

# Repair hold with LVT cells
# SLVT delay cells would only cost leakage on paths that need delay.
set cells_before [llength [$block getInsts]]
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin 5
set_dont_use $dont_use_cells
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Legalize
detailed_placement
check_placement

# Report timing at both corners
estimate_parasitics -placement
set reports $build/cts
file mkdir $reports
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        puts [format "cts: %s %s wns %.1f ps tns %.1f ps" $corner [dict get {max setup min hold} $side] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    report_checks -path_delay max -scenes $corner -group_path_count 5 > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew > $reports/skew.rpt
report_design_area

write_db $build/cts/$top.odb
write_def $build/cts/$top.def
