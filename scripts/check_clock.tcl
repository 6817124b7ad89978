# Kunene-RTI clock tree check

set max_insertion 350.0
set min_lead_fast 35.0
set max_lead_slow 120.0

# Open the final layout at SS and FF
# The macros have one view, which serves both corners. Neither figure
# depends on the core period, but the functional constraints need one.
if {![info exists ::env(CORE_PERIOD_PS)]} { error "check_clock: CORE_PERIOD_PS must give the core period in ps" }
puts "check_clock: functional constraints at core_clk $::env(CORE_PERIOD_PS) ps"
source flow/settings.tcl
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $build/finish/$top.odb
set ::clock_tree_built 1
read_sdc flow/kunene_rti.func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $build/finish/$top.spef }
set block [ord::get_db_block]

# Add constraints under test
if {[info exists ::env(CHECK_CLOCK_SDC)]} {
    puts "check_clock: reading $::env(CHECK_CLOCK_SDC)"
    read_sdc $::env(CHECK_CLOCK_SDC)
}

set failures 0

# Check the insertion delay
set insertion [mean_clock_arrival core_clk slow]
puts [format "check_clock: core_clk insertion %.1f ps at SS, limit %.0f ps" $insertion $max_insertion]
if {$insertion > $max_insertion} {
    puts "check_clock: FAIL insertion delay over the limit"
    incr failures
}

# Check the SRAM clock lead
# The lead is the mean register arrival less the arrival at the macro clock
# pin, both as the midpoint of the early and late rising edges. At FF it must
# cover most of the macros' 50 ps input hold, and at SS it is bounded by the
# setup of the macro input paths.
set limits [dict create slow [list -Inf $max_lead_slow] fast [list $min_lead_fast Inf]]
set pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {![get_property $pin is_clock]} continue
        set leads {}
        foreach corner {slow fast} {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
                puts "check_clock: FAIL no core_clk arrival at [get_full_name $pin] at $corner"
                incr failures
                continue
            }
            dict set leads $corner [expr {[mean_clock_arrival core_clk $corner] - ($early + $late) / 2}]
        }
        if {[dict size $leads] != 2} continue
        set verdict ok
        dict for {corner lead} $leads {
            lassign [dict get $limits $corner] low high
            if {$lead < $low || $lead > $high} { set verdict FAIL }
        }
        if {$verdict eq "FAIL"} { incr failures }
        puts [format "check_clock: %s lead %.1f ps at SS, %.1f ps at FF %s" [get_full_name $pin] \
            [dict get $leads slow] [dict get $leads fast] $verdict]
        incr pins
    }
}
if {$pins == 0} {
    puts "check_clock: FAIL no SRAM clock pins found"
    incr failures
}
puts [format "check_clock: %d SRAM clock pins, lead at most %.0f ps at SS and at least %.0f ps at FF" \
    $pins $max_lead_slow $min_lead_fast]

if {$failures} {
    puts "check_clock: FAIL ($failures)"
    exit 1
}
puts "check_clock: PASS"
