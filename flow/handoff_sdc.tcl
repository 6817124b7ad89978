# Kunene-RTI hand-off constraints

source flow/settings.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc flow/$top.$mode.sdc
if {![file exists $source_sdc]} { error "handoff_sdc: no constraints $source_sdc for mode $mode" }

# Name the output by grade, mode and corner
# The flow counts port budgets from the clock arrival inside the block, which
# moves by about 100 ps between SS and FF. The numbers that replace it hold at
# one corner only, so each corner gets a file of its own. HANDOFF_STEM names
# the grade's files and HANDOFF_GRADE titles them.
set corner_tags {ss _SS_ tt _TT_ ff _FF_}
if {![dict exists $corner_tags $corner]} { error "handoff_sdc: unknown corner $corner" }
set corner_name [string toupper $corner]
set out_dir $build/handoff
if {[info exists ::env(HANDOFF_DIR)]} { set out_dir $::env(HANDOFF_DIR) }
set stem $top
if {[info exists ::env(HANDOFF_STEM)]} { set stem $::env(HANDOFF_STEM) }
set grade ""
if {[info exists ::env(HANDOFF_GRADE)]} { set grade $::env(HANDOFF_GRADE) }
set out_file $out_dir/$stem.$mode.$corner.sdc

# Pick the layout and parasitics
# HANDOFF_SPEF can name other parasitics, with {corner} standing for SS, TT or
# FF. The check must then read the same files.
set layout $build/finish/$top.odb
set spef $build/finish/$top.spef
if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
    set spef [string map [list "{corner}" $corner_name] $::env(HANDOFF_SPEF)]
}
foreach file [list $layout $spef] {
    if {![file exists $file]} { error "handoff_sdc: $file is missing" }
}

# Name the run
# The layout is named by its DEF's content, which the flow rebuilds exactly
# from a clean checkout, so the header stays the same from run to run.
set def_file $build/finish/$top.def
if {![file exists $def_file]} { error "handoff_sdc: $def_file is missing" }
set layout_sum [string range [lindex [exec sha256sum $def_file] 0] 0 15]

# Read the routed block at one corner
puts "handoff_sdc: $mode at $corner_name from $layout"
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
}
read_db $layout
read_spef $spef
with_output_to_variable units { report_units }
if {![regexp {time\s+1(\S+)} $units -> time_unit] || ![regexp {capacitance\s+1(\S+)} $units -> load_unit]} {
    error "handoff_sdc: can't read the time and capacitance units"
}

# Record the port delays
namespace eval handoff {
    variable calls {}
    variable helper_clocks {}
}
foreach command {set_input_delay set_output_delay} {
    rename ::$command ::handoff::real_$command
    proc ::$command {args} [format {
        lappend ::handoff::calls [list %1$s $args]
        ::handoff::real_%1$s {*}$args
    } $command]
}

# Give a number without trailing zeros
proc handoff::number {value} {
    set text [format %.6f $value]
    if {[string first . $text] >= 0} { set text [string trimright [string trimright $text 0] .] }
    if {$text eq "-0"} { set text 0 }
    return $text
}

# Read the constraints one command at a time
# Each command runs at global level as read_sdc runs it, while this loop keeps
# its own variables apart from those of the constraints. The text of a command
# is kept for the output unless it loaded the arrival helper, called it, or
# set a port delay from a reference pin. Those are replaced by what they
# resolved to.
# A variable set from the environment, such as the core period, is derived,
# and so is one set from a derived variable. Their settings and the checks
# that guard them are left out, and every kept command that reads one gets
# its value as a number, so the output reads no environment.
proc handoff::read_constraints {file} {
    set channel [open $file]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set blocks {}
    set helper_procs {}
    set helper_results {}
    set derived {}
    set pending ""
    set number 0
    foreach line $lines {
        incr number
        if {$pending eq ""} { set first $number }
        append pending $line \n
        if {![info complete $pending]} continue
        set text [string trimright $pending \n]
        set pending ""
        if {[regexp {^\s*(#.*)?$} $text]} {
            lappend blocks [list copy $text {} {}]
            continue
        }

        set ::handoff::calls {}
        set ::handoff::helper_clocks {}
        set known [info procs ::*]
        if {[catch { uplevel #0 $text } message]} { error "handoff_sdc: $file:$first: $message" }
        set added [lmap name [info procs ::*] { if {$name in $known} continue; namespace tail $name }]

        if {[regexp {^\s*source\s} $text]} {
            if {![llength $added]} { error "handoff_sdc: $file:$first sources constraints that the hand-off can't carry" }
            # Note each later call of the helper
            foreach name $added {
                rename ::$name ::handoff::helper_$name
                proc ::$name {args} [format {
                    lappend ::handoff::helper_clocks [lindex $args 0]
                    uplevel 1 [list ::handoff::helper_%s {*}$args]
                } $name]
                lappend helper_procs $name
            }
            lappend blocks [list helper $text {} {}]
            continue
        }

        # Resolve what the environment set
        set reads_environment [regexp {\menv\(} $text]
        set reads_derived $reads_environment
        foreach name [dict keys $derived] {
            if {[regexp [format {\$\{?%s\M} $name] $text]} { set reads_derived 1 }
        }
        set guard [regexp {^\s*if\s+\{.*\}\s+\{\s*error\s+"[^"]*"\s*\}$} $text]
        if {$reads_derived && $guard} {
            lappend blocks [list guard $text {} $reads_environment]
            continue
        }
        if {$reads_derived && [regexp {^\s*set\s+(\w+)\s} $text -> name]} {
            set value [set ::$name]
            if {![string is double -strict $value]} {
                error "handoff_sdc: $file:$first sets $name from the environment to '$value', which is no number"
            }
            dict set derived $name [handoff::number $value]
            lappend blocks [list derived $text {} [list $reads_environment $name [handoff::number $value]]]
            continue
        }
        if {$reads_environment} {
            error "handoff_sdc: $file:$first reads the environment in a command that the hand-off can't carry"
        }

        set referenced 0
        foreach call $::handoff::calls {
            if {"-reference_pin" in [lindex $call 1]} { set referenced 1 }
        }
        if {$referenced || ([llength $::handoff::helper_clocks] && [llength $::handoff::calls])} {
            lappend blocks [list delays $text $::handoff::calls $::handoff::helper_clocks]
        } elseif {[llength $::handoff::helper_clocks]} {
            lappend blocks [list resolved $text {} $::handoff::helper_clocks]
            if {[regexp {^\s*set\s+(\S+)\s} $text -> name]} { lappend helper_results $name }
        } else {
            dict for {name value} $derived {
                regsub -all [format {\$(%1$s|\{%1$s\})\M} $name] $text $value text
            }
            lappend blocks [list copy $text {} {}]
        }
    }
    if {$pending ne ""} { error "handoff_sdc: $file ends inside a command" }
    return [list $blocks $helper_procs $helper_results $derived]
}
set ::clock_tree_built 1
lassign [handoff::read_constraints $source_sdc] blocks helper_procs helper_results derived
if {[dict size $derived] && $grade eq ""} {
    error "handoff_sdc: $source_sdc reads [join [dict keys $derived] {, }] from the environment, so HANDOFF_GRADE must name the grade"
}
dict for {name value} $derived { puts "handoff_sdc: $name resolved to $value" }

# Refuse kept text that still needs the helper
foreach block $blocks {
    lassign $block kind text
    if {$kind ne "copy" || [regexp {^\s*#} $text]} continue
    foreach name $helper_results {
        if {[regexp [format {\$\{?%s\M} [regsub -all {\W} $name {\\&}]] $text]} {
            error "handoff_sdc: this command reads $name, which the arrival helper set: $text"
        }
    }
    foreach name $helper_procs {
        if {[string first $name $text] >= 0} { error "handoff_sdc: this command calls $name: $text" }
    }
    foreach name [dict keys $derived] {
        if {[regexp [format {\$\{?%s\M} $name] $text]} { error "handoff_sdc: this command still reads $name: $text" }
    }
    if {[regexp {\menv\(} $text]} { error "handoff_sdc: this command reads the environment: $text" }
}

# Time the block as sign-off does
# The parasitics are read again after the constraints, because a load set
# after an arrival query would otherwise miss the reduced net models.
set_propagated_clock [all_clocks]
read_spef $spef

# Parse the recorded port delays
set references {}
set credited_ports {}
set parsed_blocks {}
foreach block $blocks {
    lassign $block kind text calls
    set parsed {}
    foreach call $calls {
        lassign $call command arguments
        unset -nocomplain keys flags
        set flag_names {-rise -fall -max -min -clock_fall -source_latency_included -network_latency_included -add_delay}
        sta::parse_key_args $command arguments keys {-clock -reference_pin} flags $flag_names
        foreach flag $flag_names { set flags($flag) [info exists flags($flag)] }
        if {[llength $arguments] != 2} { error "handoff_sdc: can't read $command in: $text" }
        lassign $arguments value objects
        if {![string is double -strict $value]} { error "handoff_sdc: the delay $value is no number in: $text" }
        set clock ""
        if {[info exists keys(-clock)]} { set clock [get_name [sta::get_clock_error -clock $keys(-clock)]] }
        set reference ""
        if {[info exists keys(-reference_pin)]} {
            if {$clock eq ""} { error "handoff_sdc: a reference pin without a clock in: $text" }
            foreach flag {-clock_fall -source_latency_included -network_latency_included} {
                if {$flags($flag)} { error "handoff_sdc: $flag with a reference pin is not handled: $text" }
            }
            set pin [sta::get_port_pin_error -reference_pin $keys(-reference_pin)]
            set reference [get_full_name $pin]
            dict set references $clock $reference $pin
        }
        set ports {}
        foreach pin [sta::get_port_pins_error ports $objects] {
            if {![$pin is_top_level_port]} { error "handoff_sdc: a port delay on the inner pin [get_full_name $pin]" }
            lappend ports [get_full_name $pin]
        }
        set ports [lsort -dictionary -unique $ports]
        set sides {}
        if {$flags(-max) || !$flags(-min)} { lappend sides max }
        if {$flags(-min) || !$flags(-max)} { lappend sides min }
        set options {}
        foreach flag {-clock_fall -rise -fall -source_latency_included -network_latency_included} {
            if {$flags($flag)} { lappend options $flag }
        }
        if {$reference ne ""} {
            foreach port $ports {
                foreach side $sides {
                    set clocks {}
                    if {[dict exists $credited_ports $port $side]} { set clocks [dict get $credited_ports $port $side] }
                    dict set credited_ports $port $side [lsort -unique [lappend clocks $clock]]
                }
            }
        }
        lappend parsed [dict create command $command clock $clock reference $reference value $value \
            ports $ports sides $sides options $options add $flags(-add_delay) \
            explicit [expr {$flags(-max) || $flags(-min)}]]
    }
    lappend parsed_blocks [list {*}$block $parsed]
}

# Find the arrival at each reference pin
# Inputs count from the late arrival of the rising edge for setup and from the
# early one for hold, outputs the other way round.
proc handoff::arrival {pin clock side} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\s(\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
            lappend found [$path arrival]
        }
    }
    $paths finish
    if {![llength $found]} { error "handoff_sdc: $clock reaches [get_full_name $pin] with no propagated rising edge" }
    set edge [[sta::find_clock $clock] time rise]
    sta::time_sta_ui [expr {[tcl::mathfunc::$side {*}$found] - $edge}]
}
set arrivals {}
dict for {clock pins} $references {
    dict for {name pin} $pins {
        foreach side {min max} { dict set arrivals $clock $name $side [handoff::arrival $pin $clock $side] }
        puts [format "handoff_sdc: %s counts from %s, %.3f %s early and %.3f %s late" $clock $name \
            [dict get $arrivals $clock $name min] $time_unit [dict get $arrivals $clock $name max] $time_unit]
    }
}

# Measure the credit for clock pessimism
# The flow's output checks remove the pessimism on the clock path that the
# output register shares with the reference pin. A plain number can't share a
# clock path, so that credit is folded into each port's delay, taken from the
# port slacks with and without the removal.
proc handoff::port_slacks {ports} {
    set slacks {}
    foreach port $ports {
        set object [get_ports $port]
        if {[llength $object] != 1} { error "handoff_sdc: port $port is not found once" }
        dict set slacks $port [list [get_property $object slack_max] [get_property $object slack_min]]
    }
    return $slacks
}
set ::sta_crpr_enabled 1
set with_credit [handoff::port_slacks [dict keys $credited_ports]]
set ::sta_crpr_enabled 0
set without_credit [handoff::port_slacks [dict keys $credited_ports]]
set ::sta_crpr_enabled 1
set credits {}
dict for {port sides} $credited_ports {
    foreach side {max min} index {0 1} {
        set with [lindex [dict get $with_credit $port] $index]
        set without [lindex [dict get $without_credit $port] $index]
        if {$with eq "INF" && $without eq "INF"} {
            set credit 0.0
        } elseif {$with eq "INF" || $without eq "INF"} {
            error "handoff_sdc: $port is timed for $side only with the pessimism removed"
        } else {
            set credit [expr {$with - $without}]
        }
        set clocks [expr {[dict exists $sides $side] ? [dict get $sides $side] : {}}]
        if {[llength $clocks] > 1 && abs($credit) >= 0.0005} {
            error "handoff_sdc: $port has $side delays on [join $clocks { and }] and a credit of $credit to share"
        }
        dict set credits $port $side $credit
    }
}

# Collect the bus widths
set bus_widths {}
foreach port [get_ports *] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} { dict incr bus_widths $bus }
}

# Write one port delay
# Ports that fill a bus are named by the bus, and a long list wraps inside
# its braces.
proc handoff::delay_line {words ports} {
    global bus_widths
    set counts {}
    foreach port $ports {
        if {[regexp {^(.+)\[\d+\]$} $port -> bus]} { dict incr counts $bus }
    }
    set names {}
    foreach port $ports {
        if {[regexp {^(.+)\[\d+\]$} $port -> bus] && [dict get $counts $bus] == [dict get $bus_widths $bus]} {
            lappend names "$bus\[*\]"
        } else {
            lappend names $port
        }
    }
    set names [lsort -dictionary -unique $names]
    set line "[join $words] \[get_ports {[join $names]}\]"
    if {[string length $line] <= 100} { return $line }
    set rows {}
    set row ""
    foreach name $names {
        if {$row ne "" && [string length "$row $name"] > 92} {
            lappend rows $row
            set row ""
        }
        set row [string trimleft "$row $name"]
    }
    lappend rows $row
    return "[join $words] \[get_ports \{\n    [join $rows "\n    "]\n\}\]"
}

# Turn each recorded delay into numbers
proc handoff::resolve {delay} {
    global arrivals credits
    set words [list [dict get $delay command]]
    if {[dict get $delay clock] ne ""} { lappend words -clock [dict get $delay clock] }
    lappend words {*}[dict get $delay options]
    set tail [expr {[dict get $delay add] ? {-add_delay} : {}}]
    set reference [dict get $delay reference]
    if {![llength [dict get $delay ports]]} { return {} }
    if {$reference eq ""} {
        set sides [expr {[dict get $delay explicit] ? [dict get $delay sides] : {{}}}]
        return [lmap side $sides {
            delay_line [list {*}$words {*}[expr {$side eq "" ? {} : "-$side"}] \
                [dict get $delay value] {*}$tail] [dict get $delay ports]
        }]
    }
    set lines {}
    set input [expr {[dict get $delay command] eq "set_input_delay"}]
    set clock [dict get $delay clock]
    foreach side [dict get $delay sides] {
        set other [expr {$side eq "max" ? "min" : "max"}]
        set arrival [dict get $arrivals $clock $reference [expr {$input ? $side : $other}]]
        set groups {}
        foreach port [dict get $delay ports] {
            set credit [dict get $credits $port $side]
            set value [dict get $delay value]
            switch -- $input,$side {
                1,max { set value [expr {$value + $arrival - $credit}] }
                1,min { set value [expr {$value + $arrival + $credit}] }
                0,max { set value [expr {$value - $arrival - $credit}] }
                0,min { set value [expr {$value - $arrival + $credit}] }
            }
            set value [format %.3f $value]
            if {$value == 0} { set value 0.000 }
            dict lappend groups $value $port
        }
        foreach value [lsort -real [dict keys $groups]] {
            lappend lines [delay_line [list {*}$words -$side $value {*}$tail] [dict get $groups $value]]
        }
    }
    return $lines
}

# Write the hand-off constraints
# The title line of the source gains the grade and the corner.
set title "Kunene-RTI $mode mode"
set first [lindex $parsed_blocks 0 1]
if {[regexp {^#\s*(\S.*)$} $first -> title]} { set parsed_blocks [lrange $parsed_blocks 1 end] }
if {[dict size $derived]} {
    set periods [lmap clock [lsort [lmap object [all_clocks] { get_name $object }]] {
        format "%s %s %s" $clock [handoff::number [get_property [get_clocks $clock] period]] $time_unit
    }]
    set title "$title at the $grade grade ([join $periods {, }])"
    set grade_note "# The core period of the grade is resolved into every number below."
} else {
    set grade_note "# These constraints read no core period, so they serve both grades."
}
set output [list \
    "# Generated by make views (flow/handoff_sdc.tcl) from $source_sdc. Do not edit." \
    "# $title, hand-off at $corner_name" \
    $grade_note \
    "# Resolved on the routed layout of make finish (DEF SHA-256 $layout_sum)" \
    "# with the flow's extracted parasitics." \
    "#" \
    "# The flow counts port budgets from a register clock pin near the mean clock" \
    "# arrival. Here that arrival is added to every input delay and taken off every" \
    "# output delay as a number, which holds for this layout at $corner_name only. Output" \
    "# delays also keep the pessimism credit on the clock path that each output" \
    "# register shares with that pin, so they differ by port." \
    "" \
    "# Units of the libraries" \
    "set_units -time $time_unit -capacitance $load_unit"]
set propagated 0
set delay_lines 0
foreach block $parsed_blocks {
    lassign $block kind text calls helper_clocks parsed
    set quoted "# Resolved from: [regsub -all {\s*\n\s*} $text { }]"
    if {$kind in {resolved delays} && !$propagated} {
        lappend output "# Time the clocks through the block's own tree, as the numbers below assume" \
            "set_propagated_clock \[all_clocks\]"
        set propagated 1
    }
    switch -- $kind {
        copy { lappend output $text }
        helper {}
        guard - derived {
            # Drop the comments on reading the environment
            lassign $helper_clocks reads_environment name value
            if {$reads_environment} {
                while {[llength $output] && [string match #* [lindex $output end]]} {
                    set output [lrange $output 0 end-1]
                }
            }
            if {$kind eq "derived"} {
                if {$reads_environment} {
                    lappend output "# $name is $value at the $grade grade."
                } else {
                    lappend output $quoted "# $name is $value."
                }
            }
        }
        resolved {
            lappend output $quoted
            foreach clock [lsort -unique $helper_clocks] {
                if {![dict exists $references $clock]} continue
                dict for {name pin} [dict get $references $clock] {
                    lappend output [format "# %s reaches %s %.3f %s early and %.3f %s late." $clock $name \
                        [dict get $arrivals $clock $name min] $time_unit [dict get $arrivals $clock $name max] $time_unit]
                }
            }
        }
        delays {
            lappend output $quoted
            foreach delay $parsed {
                foreach line [handoff::resolve $delay] {
                    lappend output $line
                    incr delay_lines
                }
            }
        }
    }
}

# Drop doubled blank lines
set lines {}
foreach line [split [join $output \n] \n] {
    if {$line eq "" && [lindex $lines end] eq ""} continue
    lappend lines $line
}
file mkdir $out_dir
set channel [open $out_file.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $out_file.new $out_file

set credit_values [concat {*}[lmap {port sides} $credits { dict values $sides }]]
if {[llength $credit_values]} {
    puts [format "handoff_sdc: clock pessimism credits from %.3f to %.3f %s" \
        [tcl::mathfunc::min {*}$credit_values] [tcl::mathfunc::max {*}$credit_values] $time_unit]
}
puts "handoff_sdc: wrote $out_file with $delay_lines port delay lines"
