# Kunene-RTI scan enable tree report

source flow/settings.tcl
set spef [expr {[info exists ::env(SCAN_ENABLE_SPEF)] ? $::env(SCAN_ENABLE_SPEF) : "$build/finish/$top.spef"}]

# Open the routed layout at SS in shift mode
foreach lib $slow_libs { read_liberty $lib }
read_db $build/finish/$top.odb
set ::clock_tree_built 1
read_sdc flow/kunene_rti.shift.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
puts "scan_enable_tree: reading $spef"
read_spef $spef
set block [ord::get_db_block]

# Walk the tree from the port
# Every buffer or inverter that scan_en reaches before a register or clock
# gate pin belongs to its tree.
set net [[$block findBTerm scan_en] getNet]
if {$net eq "NULL"} { error "scan_enable_tree: scan_en drives nothing" }
set buffers 0
set depth 0
set sinks {}
set level [list $net]
while {[llength $level]} {
    set next {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            } else {
                lappend sinks [sta::db_to_sta_pin $iterm]
            }
        }
    }
    if {[llength $next]} { incr depth }
    set level $next
}
if {![llength $sinks]} { error "scan_enable_tree: no scan enable pins found" }

# Measure arrival and slew at the sinks
set latest -1
set earliest 1e9
set slowest 0
set worst_slew_pin ""
foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_fall]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$late eq "" || $early eq "" || $slew eq ""} { error "scan_enable_tree: no timing at [get_full_name $pin]" }
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
    if {$slew > $slowest} {
        set slowest $slew
        set worst_slew_pin [get_full_name $pin]
    }
}
set input_delay 5000.0
puts [format "scan_enable_tree: %d sinks, %d buffers in %d levels" [llength $sinks] $buffers $depth]
puts [format "scan_enable_tree: arrival at SS from the port, latest %.1f ps, earliest %.1f ps (after the %.0f ps input delay)" \
    [expr {$latest - $input_delay}] $earliest $input_delay]
puts [format "scan_enable_tree: worst slew at SS %.1f ps at %s" $slowest $worst_slew_pin]
report_checks -through [get_ports scan_en] -path_delay max -format end -group_path_count 3
report_checks -through [get_ports scan_en] -path_delay min -format end -group_path_count 3
