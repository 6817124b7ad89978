# Kunene-RTI clock tree check

set max_insertion 350.0
set min_lead 25.0
set max_lead 50.0

# Open the final layout at SS
set ::clock_tree_built 1
set previous finish
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef $build/finish/$top.spef

# Add constraints under test
if {[info exists ::env(CHECK_CLOCK_SDC)]} {
    puts "check_clock: reading $::env(CHECK_CLOCK_SDC)"
    read_sdc $::env(CHECK_CLOCK_SDC)
}

set failures 0

# Check the insertion delay
set insertion [mean_clock_arrival core_clk]
puts [format "check_clock: core_clk insertion %.1f ps at SS, limit %.0f ps" $insertion $max_insertion]
if {$insertion > $max_insertion} {
    puts "check_clock: FAIL insertion delay over the limit"
    incr failures
}

# Check the SRAM clock lead
# The lead is the mean register arrival less the arrival at the macro clock
# pin, both as the midpoint of the early and late rising edges.
set pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {![get_property $pin is_clock]} continue
        with_output_to_variable text { report_arrival -digits 3 $pin }
        if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            puts "check_clock: FAIL no core_clk arrival at [get_full_name $pin]"
            incr failures
            continue
        }
        set lead [expr {$insertion - ($early + $late) / 2}]
        set verdict ok
        if {$lead < $min_lead || $lead > $max_lead} {
            set verdict FAIL
            incr failures
        }
        puts [format "check_clock: %s lead %.1f ps %s" [get_full_name $pin] $lead $verdict]
        incr pins
    }
}
if {$pins == 0} {
    puts "check_clock: FAIL no SRAM clock pins found"
    incr failures
}
puts [format "check_clock: %d SRAM clock pins, lead limits %.0f to %.0f ps" $pins $min_lead $max_lead]

if {$failures} {
    puts "check_clock: FAIL ($failures)"
    exit 1
}
puts "check_clock: PASS"
