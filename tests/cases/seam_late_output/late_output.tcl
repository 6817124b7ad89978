# Late stream output view

set pin node_out_valid
set shift 750.0

if {[llength $argv] != 2} {
    puts "usage: tclsh tests/cases/seam_late_output/late_output.tcl SOURCE_VIEW TARGET_VIEW"
    exit 2
}
lassign $argv source target

# Find the brace that closes a group
proc group_end {text start} {
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $index } }
        }
    }
    error "late_output: unclosed group at offset $start"
}

# Add the shift to every number of a table
proc shift_numbers {text shift} {
    set result ""
    set last 0
    foreach span [regexp -all -indices -inline -- {-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?} $text] {
        lassign $span first end
        append result [string range $text $last [expr {$first - 1}]]
        append result [format %.3f [expr {[string range $text $first $end] + $shift}]]
        set last [expr {$end + 1}]
    }
    append result [string range $text $last end]
}

set channel [open $source]
set text [read $channel]
close $channel

# Find the pin
set starts [regexp -all -indices -inline [format {pin\("%s"\)\s*\{} $pin] $text]
if {[llength $starts] != 1} {
    puts "late_output: $source has [llength $starts] pins $pin"
    exit 2
}
set pin_start [lindex $starts 0 0]
set pin_end [group_end $text $pin_start]

# Shift the delay tables of its clock-to-output arcs
# Both groups of each arc move, the early one and the late one, so that the
# view stays consistent and only setup suffers.
set tables 0
set position $pin_start
set pieces {}
while {[regexp -indices -start $position {timing\(\)\s*\{} $text group] && [lindex $group 0] < $pin_end} {
    set group_start [lindex $group 0]
    set group_stop [group_end $text $group_start]
    set body [string range $text $group_start $group_stop]
    if {[regexp {timing_type\s*:\s*rising_edge\s*;} $body]} {
        set shifted ""
        set last 0
        set pattern {cell_(?:rise|fall)\s*\(\w+\)\s*\{\s*values\s*\(([^)]*)\)}
        foreach {table values} [regexp -all -indices -inline $pattern $body] {
            lassign $values first end
            append shifted [string range $body $last [expr {$first - 1}]]
            append shifted [shift_numbers [string range $body $first $end] $shift]
            set last [expr {$end + 1}]
            incr tables
        }
        append shifted [string range $body $last end]
        lappend pieces [list $group_start $group_stop $shifted]
    }
    set position [expr {$group_stop + 1}]
}
if {$tables == 0} {
    puts "late_output: $pin in $source has no clock-to-output delay tables"
    exit 2
}

# Write the view
# The note goes under the view's own first line.
foreach piece [lreverse $pieces] {
    lassign $piece first end shifted
    set text [string replace $text $first $end $shifted]
}
set header [expr {[string first \n $text] + 1}]
set note "/* $pin clock-to-output arcs [format %g $shift] ps later, written by tests/cases/seam_late_output/late_output.tcl */\n"
set channel [open $target w]
puts -nonewline $channel [string range $text 0 [expr {$header - 1}]]$note[string range $text $header end]
close $channel
puts "late_output: $pin clock-to-output arcs [format %g $shift] ps later in $tables tables, written to $target"
