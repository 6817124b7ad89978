# Kunene-RTI clock tree check

set max_insertion 350.0

# Floor of the macro clock lead
# A macro input's hold slack at FF follows its pin's lead. On release 2.1's
# layout the worst input (a triangle bank's write data) kept 28.1 ps less
# than the lead, so 36 ps of lead keeps the flow's 7 ps hold margin there.
set min_lead_fast 36.0
set max_lead_slow 120.0
set max_slew_typical 60.0
set max_file_skew 5.0

# Open the final layout at SS, FF and TT
# The macros have one view, which serves every corner. No figure depends
# on the core period, but the functional constraints need one. The clock
# slew limit is the kit's, at the typical corner.
if {![info exists ::env(CORE_PERIOD_PS)]} { error "check_clock: CORE_PERIOD_PS must give the core period in ps" }
puts "check_clock: functional constraints at core_clk $::env(CORE_PERIOD_PS) ps"
source flow/settings.tcl
define_corners slow fast typical
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
    read_liberty -corner typical [string map {_SS_ _TT_} $lib]
}
read_db $build/finish/$top.odb
set ::clock_tree_built 1
read_sdc flow/kunene_rti.func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast typical} { read_spef -corner $corner $build/finish/$top.spef }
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

# Measure a clock pin
# The arrival is the midpoint of the early and late rising edges, as for the
# mean register arrival.
proc pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# Check the macro clock pins
# Every macro clock pin hangs behind a clock gate. The lead is the mean
# register arrival less the pin's arrival. At FF it must cover most of the
# macros' 50 ps input hold, and at SS it is bounded by the setup of the
# macro input paths. The slew counts the gate and any buffer behind it.
set limits [dict create slow [list -Inf $max_lead_slow] fast [list $min_lead_fast Inf]]
set pins 0
set arrivals {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {![get_property $pin is_clock]} continue
        set name [get_full_name $pin]
        incr pins

        # Find the gate ahead of the pin
        set gate ""
        set net [$iterm getNet]
        for {set depth 0} {$depth < 3 && $gate eq ""} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set master [[$driver getInst] getMaster]
            if {[string match ICG* [$master getName]]} {
                set gate [[$driver getInst] getName]
            } elseif {[string match BUF* [$master getName]]} {
                set net [[[$driver getInst] findITerm A] getNet]
                if {$net eq "NULL"} break
            } else {
                break
            }
        }
        if {$gate eq ""} {
            puts "check_clock: FAIL $name is not behind a clock gate"
            incr failures
        }

        set leads {}
        foreach corner {slow fast} {
            set arrival [pin_arrival $pin $corner]
            if {$arrival eq ""} {
                puts "check_clock: FAIL no core_clk arrival at $name at $corner"
                incr failures
                continue
            }
            dict set arrivals $name $corner $arrival
            dict set leads $corner [expr {[mean_clock_arrival core_clk $corner] - $arrival}]
        }
        if {[dict size $leads] != 2} continue
        set verdict ok
        dict for {corner lead} $leads {
            lassign [dict get $limits $corner] low high
            if {$lead < $low || $lead > $high} { set verdict FAIL }
        }
        if {$verdict eq "FAIL"} {
            puts "check_clock: FAIL lead at $name"
            incr failures
        }
        with_output_to_variable text { report_slews -scenes typical $pin }
        if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
            puts "check_clock: FAIL no slew at $name at TT"
            incr failures
            continue
        }
        set slew [expr {max($rise, $fall)}]
        set slew_verdict ok
        if {$slew > $max_slew_typical} {
            puts "check_clock: FAIL slew at $name"
            set slew_verdict FAIL
            incr failures
        }
        puts [format "check_clock: %s behind %s lead %.1f ps at SS, %.1f ps at FF %s, slew %.1f ps at TT %s" \
            $name $gate [dict get $leads slow] [dict get $leads fast] $verdict $slew $slew_verdict]
    }
}
if {$pins == 0} {
    puts "check_clock: FAIL no SRAM clock pins found"
    incr failures
}
puts [format "check_clock: %d SRAM clock pins, lead at most %.0f ps at SS and at least %.0f ps at FF, slew at most %.0f ps at TT" \
    $pins $max_lead_slow $min_lead_fast $max_slew_typical]

# Check the skew between the ports of each register file
# The hit compare reads at rclk and writes at wclk in one cycle.
set files 0
dict for {name corners} $arrivals {
    if {![regexp {^(.*)/rclk$} $name -> macro]} continue
    incr files
    if {![dict exists $arrivals $macro/wclk]} {
        puts "check_clock: FAIL $macro has no wclk arrival"
        incr failures
        continue
    }
    set line "check_clock: $macro wclk less rclk"
    set verdict ok
    foreach corner {slow fast} {
        set skew [expr {[dict get $arrivals $macro/wclk $corner] - [dict get $corners $corner]}]
        append line [format " %.1f ps at %s" $skew [dict get {slow SS fast FF} $corner]]
        if {abs($skew) > $max_file_skew} { set verdict FAIL }
    }
    puts "$line $verdict"
    if {$verdict eq "FAIL"} {
        puts "check_clock: FAIL skew between the ports of $macro"
        incr failures
    }
}
if {$files != 2} {
    puts "check_clock: FAIL found $files register files, not 2"
    incr failures
}
puts [format "check_clock: %d register files, port skew at most %.0f ps at SS and FF" $files $max_file_skew]

if {$failures} {
    puts "check_clock: FAIL ($failures)"
    exit 1
}
puts "check_clock: PASS"
