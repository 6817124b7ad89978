# Hand-off constraint check

source flow/settings.tcl
set corner_tags {ss _SS_ tt _TT_ ff _FF_}
set handoff_dir $build/handoff
if {[info exists ::env(HANDOFF_DIR)]} { set handoff_dir $::env(HANDOFF_DIR) }
set sdc_dir $handoff_dir
if {[info exists ::env(HANDOFF_SDC_DIR)]} { set sdc_dir $::env(HANDOFF_SDC_DIR) }
set spef_pattern $handoff_dir/$top.spef
if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} { set spef_pattern $::env(HANDOFF_SPEF) }
set netlist $handoff_dir/$top.v

if {[info exists ::env(CHECK_SESSION)]} {
    # Time one mode and corner
    # The hand-off side reads Liberty but no LEF, as an integrator timing the
    # netlist would. The flow side reads the same files with the flow's own
    # constraints and the arrival helper that they source.
    set side $::env(CHECK_SESSION)
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set stem $::env(CHECK_STEM)
    set period $::env(CHECK_PERIOD)
    set spef [string map [list "{corner}" [string toupper $corner]] $spef_pattern]
    set sdc [expr {$side eq "handoff" ? "$sdc_dir/$stem.$mode.$corner.sdc" : "flow/$top.$mode.sdc"}]
    foreach file [list $netlist $spef $sdc] {
        if {![file exists $file]} { error "check_handoff_sdc: $file is missing" }
    }
    foreach lib $slow_libs {
        read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
    }
    read_verilog $netlist
    link_design $top
    read_spef $spef

    if {$side eq "handoff"} {
        # Refuse constraints that lean on the flow
        # The session runs without CORE_PERIOD_PS, as an integrator's would.
        set channel [open $sdc]
        set text [read $channel]
        close $channel
        set commands [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*#}] \n]
        if {[regexp -line {^\s*source\s} $commands] || [string first -reference_pin $commands] >= 0
            || [regexp {\menv\(} $commands]} {
            error "check_handoff_sdc: $sdc sources a file, names a reference pin or reads the environment, so it does not stand alone"
        }
        unset -nocomplain ::env(CORE_PERIOD_PS)
        read_sdc $sdc
    } else {
        # Read the flow constraints as sign-off does
        # The grade's period goes to the functional constraints. The shift
        # constraints get none, since they must not depend on it.
        if {$period eq ""} {
            unset -nocomplain ::env(CORE_PERIOD_PS)
        } else {
            set ::env(CORE_PERIOD_PS) $period
        }
        set ::clock_tree_built 1
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        read_spef $spef
    }

    # Write the port slacks
    set tsv $::env(CHECK_TSV)
    set channel [open $tsv.new w]
    foreach clock [all_clocks] {
        puts $channel [join [list clock [get_name $clock] [format %.3f [get_property $clock period]]] \t]
    }
    foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
        foreach port $ports {
            puts $channel [join [list [get_full_name $port] $direction \
                [get_property $port slack_max] [get_property $port slack_min]] \t]
        }
    }
    puts $channel end
    close $channel
    file rename -force $tsv.new $tsv
    puts "check_handoff_sdc: wrote $tsv"
    exit
}

# Read the settings of the comparison
if {![info exists ::env(CHECK_TIMER)] || $::env(CHECK_TIMER) eq ""} {
    error "check_handoff_sdc: CHECK_TIMER must give the command that runs a timing session"
}
set modes {func shift}
if {[info exists ::env(CHECK_MODES)]} { set modes $::env(CHECK_MODES) }

# Read the grades
# CHECK_GRADES pairs the stem of each grade's hand-off files with its core
# period, such as kunene_rti_1100:909. The functional files are compared at
# each grade, and the shift files, which serve both, once.
if {![info exists ::env(CHECK_GRADES)] || ![llength $::env(CHECK_GRADES)]} {
    error "check_handoff_sdc: CHECK_GRADES must pair each grade's file stem with its core period, as STEM:PS"
}
set grades {}
foreach grade $::env(CHECK_GRADES) {
    if {![regexp {^(\w+):(\d+(?:\.\d+)?)$} $grade -> stem period]} {
        error "check_handoff_sdc: can't read the grade '$grade' of CHECK_GRADES, which wants STEM:PS"
    }
    dict set grades $stem $period
}
set cases {}
foreach mode $modes {
    if {$mode eq "shift"} {
        lappend cases [list shift $top ""]
        continue
    }
    dict for {stem period} $grades { lappend cases [list $mode $stem $period] }
}
set corners {ss tt ff}
if {[info exists ::env(CHECK_CORNERS)]} { set corners $::env(CHECK_CORNERS) }
set out $build/own/handoff_sdc
if {[info exists ::env(CHECK_OUT)]} { set out $::env(CHECK_OUT) }
file mkdir $out
set tolerance 1.0

# Read the slacks that one session wrote
proc read_slacks {tsv} {
    if {![file exists $tsv]} { error "check_handoff_sdc: $tsv is missing" }
    set channel [open $tsv]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    if {[lindex $lines end] ne "end"} { error "check_handoff_sdc: $tsv is cut short" }
    set slacks {}
    foreach line [lrange $lines 0 end-1] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "clock" && [llength $fields] == 3 && [string is double -strict [lindex $fields 2]]} {
            dict set slacks clock:[lindex $fields 1] [lindex $fields 2]
            continue
        }
        if {[llength $fields] != 4} { error "check_handoff_sdc: can't read this line of $tsv: $line" }
        lassign $fields port direction setup hold
        foreach value [list $setup $hold] {
            if {$value ne "INF" && ![string is double -strict $value]} {
                error "check_handoff_sdc: $port has the slack $value in $tsv"
            }
        }
        dict set slacks $port [list $direction $setup $hold]
    }
    if {![dict size $slacks]} { error "check_handoff_sdc: $tsv holds no port" }
    return $slacks
}

# Time both sides of each mode and corner
set failures 0
set summary {}
foreach case $cases {
    lassign $case mode stem period
    set name $stem.$mode
    set title [expr {$period eq "" ? "$mode" : "$mode at $period ps"}]
    foreach corner $corners {
        if {![dict exists $corner_tags $corner]} { error "check_handoff_sdc: unknown corner $corner" }
        set corner_name [string toupper $corner]
        foreach side {flow handoff} {
            puts "check_handoff_sdc: $title at $corner_name, timing the $side constraints ($name.$corner)"
            set tsv $out/$name.$corner.$side.tsv
            set log $out/$name.$corner.$side.log
            file delete $tsv
            set ::env(CHECK_SESSION) $side
            set ::env(CHECK_MODE) $mode
            set ::env(CHECK_STEM) $stem
            set ::env(CHECK_PERIOD) $period
            set ::env(CHECK_CORNER) $corner
            set ::env(CHECK_TSV) $tsv
            set start [clock milliseconds]
            if {[catch { exec {*}$::env(CHECK_TIMER) scripts/check_handoff_sdc.tcl >& $log }]} {
                set channel [open $log]
                set tail [lrange [split [read -nonewline $channel] \n] end-4 end]
                close $channel
                error "check_handoff_sdc: the $side session of $title at $corner_name failed, see $log:\n[join $tail \n]"
            }
            set slacks($side) [read_slacks $tsv]
            puts [format "check_handoff_sdc: %s at %s, %s session took %.1f s" $title $corner_name $side \
                [expr {([clock milliseconds] - $start) / 1000.0}]]
        }
        unset ::env(CHECK_SESSION)

        # Compare the clocks
        # The core period must be the grade's on both sides.
        set bad {}
        if {$period ne ""} {
            foreach slack_side {flow handoff} {
                if {![dict exists $slacks($slack_side) clock:core_clk]} {
                    lappend bad "core_clk is not defined under the $slack_side constraints"
                } elseif {abs([dict get $slacks($slack_side) clock:core_clk] - $period) > 0.001} {
                    lappend bad "core_clk has a period of [dict get $slacks($slack_side) clock:core_clk] under\
                        the $slack_side constraints, not the grade's $period"
                }
            }
        }
        foreach key [lsort -unique [concat [dict keys $slacks(flow)] [dict keys $slacks(handoff)]]] {
            if {![string match clock:* $key]} continue
            set clock [string range $key 6 end]
            if {![dict exists $slacks(flow) $key] || ![dict exists $slacks(handoff) $key]} {
                lappend bad "clock $clock is defined on one side only"
            } elseif {abs([dict get $slacks(flow) $key] - [dict get $slacks(handoff) $key]) > 0.001} {
                lappend bad "clock $clock has a period of [dict get $slacks(flow) $key] under the flow\
                    and [dict get $slacks(handoff) $key] under the hand-off"
            }
            foreach slack_side {flow handoff} { dict unset slacks($slack_side) $key }
        }

        # Compare every port
        set rows {}
        set worst [dict create setup {0.0 -} hold {0.0 -}]
        set constrained 0
        foreach port [lsort -dictionary -unique [concat [dict keys $slacks(flow)] [dict keys $slacks(handoff)]]] {
            if {![dict exists $slacks(flow) $port] || ![dict exists $slacks(handoff) $port]} {
                lappend bad "$port is timed on one side only"
                lappend rows [list $port - - - - - - - unmatched]
                continue
            }
            lassign [dict get $slacks(flow) $port] direction flow_setup flow_hold
            lassign [dict get $slacks(handoff) $port] handoff_direction handoff_setup handoff_hold
            if {$direction ne $handoff_direction} { lappend bad "$port is an $direction and an $handoff_direction" }
            set row [list $port $direction]
            set verdict ok
            foreach check {setup hold} flow_slack [list $flow_setup $flow_hold] handoff_slack [list $handoff_setup $handoff_hold] {
                if {$flow_slack eq "INF" && $handoff_slack eq "INF"} {
                    lappend row INF INF -
                    continue
                }
                incr constrained
                if {$flow_slack eq "INF" || $handoff_slack eq "INF"} {
                    lappend bad "$port $check is $flow_slack under the flow and $handoff_slack under the hand-off"
                    lappend row $flow_slack $handoff_slack INF
                    set verdict FAIL
                    continue
                }
                set difference [expr {$handoff_slack - $flow_slack}]
                lappend row $flow_slack $handoff_slack [string map {-0.000 0.000} [format %.3f $difference]]
                if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
                    dict set worst $check [list $difference $port]
                }
                if {abs($difference) > $tolerance} {
                    lappend bad [format "%s %s differs by %.3f ps (flow %s, hand-off %s)" $port $check \
                        $difference $flow_slack $handoff_slack]
                    set verdict FAIL
                }
            }
            lappend rows [list {*}$row $verdict]
        }

        # Write the port table
        set channel [open $out/$name.$corner.rpt w]
        puts $channel "# Port slacks in ps under the flow and the hand-off constraints, $title at $corner_name"
        puts $channel [join {port direction setup_flow setup_handoff setup_difference hold_flow hold_handoff hold_difference verdict} \t]
        foreach row $rows { puts $channel [join $row \t] }
        close $channel

        foreach check {setup hold} {
            lassign [dict get $worst $check] difference port
            puts [format "check_handoff_sdc: %s at %s, %s worst difference %s ps at %s" $title $corner_name \
                $check [string map {-0.000 0.000} [format %.3f $difference]] $port]
            lappend summary [list $stem.$mode $corner_name $check $difference $port]
        }
        puts "check_handoff_sdc: $title at $corner_name, [llength $rows] ports, $constrained timed checks, [llength $bad] failing"
        foreach line [lrange $bad 0 19] { puts "check_handoff_sdc: FAIL $name.$corner $line" }
        if {[llength $bad] > 20} { puts "check_handoff_sdc: [expr {[llength $bad] - 20}] more in $out/$name.$corner.rpt" }
        incr failures [llength $bad]
    }
}

# Give the verdict
# Slacks that differ exit with 2, so that a bad case can tell them from a
# session that could not run.
puts "check_handoff_sdc: worst differences"
foreach entry $summary {
    lassign $entry mode corner check difference port
    puts [format "  %-21s %-3s %-6s %8s ps  %s" $mode $corner $check \
        [string map {-0.000 0.000} [format %.3f $difference]] $port]
}
if {$failures} {
    puts "check_handoff_sdc: FAIL, $failures port checks differ by more than $tolerance ps or do not match"
    exit 2
}
set compared [lmap case $cases { lassign $case mode stem period; string cat $stem.$mode }]
puts "check_handoff_sdc: PASS, every port slack within $tolerance ps in [join $compared {, }] at [join $corners {, }]"
