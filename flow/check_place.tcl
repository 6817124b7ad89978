# Kunene-RTI placement checks

set previous place
source flow/load.tcl
set failures 0

# Count unconstrained endpoints
with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
set unconstrained [llength [regexp -all -inline -line {^\s+\S+$} $report]]
puts "check_place: $unconstrained unconstrained endpoints"
if {$unconstrained} {
    puts $report
    incr failures
}

# Find supply pins off their nets
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr open_supplies
            if {$open_supplies <= 5} { puts "check_place: [$inst getName]/[[$iterm getMTerm] getName] is not on its supply" }
        }
    }
}
puts "check_place: $open_supplies supply pins off their nets"
if {$open_supplies} { incr failures }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "check_place: $net grid: $message"
        incr failures
    }
}

# Check that every macro is fixed, on the grid and inside the core
set core [$block getCoreArea]
set grid [expr {round([$tech getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "check_place: $name is not fixed"
        incr failures
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "check_place: $name is off the manufacturing grid"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check_place: $name leaves the core"
        incr failures
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "check_place: $name overlaps $other"
            incr failures
        }
    }
    lappend boxes $name $box
}
puts "check_place: [expr {[llength $boxes] / 2}] macros checked"

# Check the standard cell placement
if {[catch {check_placement} message]} {
    puts "check_place: $message"
    incr failures
}

if {$failures} {
    puts "check_place: $failures failures"
    exit 1
}
puts "check_place: passed"
