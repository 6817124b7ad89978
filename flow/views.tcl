# Kunene-RTI abstract and timing views

source flow/settings.tcl
set view $::env(VIEW)
set out $build/views
file mkdir $out

# Take the core period
# The functional constraints read it from CORE_PERIOD_PS. One set of timing
# views serves both grades, and make times it at the faster grade's period.
if {$view ne "lef"} {
    if {![info exists ::env(CORE_PERIOD_PS)]} { error "views: CORE_PERIOD_PS must give the core period in ps" }
    puts "views: core_clk period $::env(CORE_PERIOD_PS) ps"
}

# Read one corner
# Each timing view is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
set corner_tags {lef _SS_ ss _SS_ tt _TT_ ff _FF_}
if {![dict exists $corner_tags $view]} { error "views: unknown view $view" }
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ [dict get $corner_tags $view]] $lib]
}
read_db $build/finish/$top.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

if {$view eq "lef"} {
    write_abstract_lef $out/$top.raw.lef

    # Free the reserved M7 tracks
    # The abstract closes each layer over the whole die. On M7 the obstruction
    # is cut back to the tracks that the block owns, leaving each reserved
    # track and its spacing on both sides open for the cluster's buses.
    set layer [$tech findLayer $reserved_layer]
    set spacing [$layer getSpacing]
    set die [$block getDieArea]
    # The neighbours' tracks count too, since a copy abutted to the east
    # has a reserved track one pitch past this die's edge, whose spacing
    # reaches into this die.
    set bands {}
    set die_width [expr {[$die xMax] - [$die xMin]}]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $reserved_layer} continue
        foreach shift [list 0 [expr {-$die_width}] $die_width] {
            lappend bands [list [expr {[$box xMin] + $shift - $spacing}] [expr {[$box xMax] + $shift + $spacing}]]
        }
    }
    if {![llength $bands]} { error "views: no $reserved_layer blockages in the database" }
    set bands [lsort -integer -index 0 $bands]
    set rects {}
    set x [$die xMin]
    foreach band $bands {
        lassign $band left right
        set left [expr {min($left, [$die xMax])}]
        if {$left > $x} {
            lappend rects [format "     RECT %.3f %.3f %.3f %.3f ;" [expr {double($x) / $dbu}] \
                [expr {double([$die yMin]) / $dbu}] [expr {double($left) / $dbu}] \
                [expr {double([$die yMax]) / $dbu}]]
        }
        set x [expr {max($x, $right)}]
    }
    if {$x < [$die xMax]} {
        lappend rects [format "     RECT %.3f %.3f %.3f %.3f ;" [expr {double($x) / $dbu}] \
            [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] \
            [expr {double([$die yMax]) / $dbu}]]
    }

    # Replace the M7 obstruction of the abstract
    set channel [open $out/$top.raw.lef]
    set lines [split [read $channel] \n]
    close $channel
    set result {}
    set in_obstruction 0
    set skipping 0
    set replaced 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
        if {$in_obstruction && [regexp {^\s*(LAYER|END)\M} $line]} {
            set skipping 0
            if {[regexp "^\\s*LAYER\\s+$reserved_layer\\s*;" $line]} {
                lappend result $line {*}$rects
                set skipping 1
                set replaced 1
                continue
            }
        }
        if {!$skipping} { lappend result $line }
    }
    if {!$replaced} { error "views: the abstract has no $reserved_layer obstruction to replace" }
    set channel [open $out/$top.lef w]
    puts -nonewline $channel [join $result \n]
    close $channel
    file delete $out/$top.raw.lef
    puts "views: $top.lef with [expr {[llength $bands] / 3}] $reserved_layer tracks left open"
} else {
    # Drop the driving cells from the constraints
    # A driving cell on the clock port would be counted into every arc of the
    # model, so the views are written from a copy without set_driving_cell.
    set channel [open flow/kunene_rti.func.sdc]
    set constraints [read $channel]
    close $channel
    set channel [open $out/$top.$view.sdc w]
    foreach line [split $constraints \n] {
        if {![regexp {^\s*set_driving_cell\M} $line]} { puts $channel $line }
    }
    close $channel

    # Time the routed block
    set ::clock_tree_built 1
    read_sdc $out/$top.$view.sdc
    set_propagated_clock [all_clocks]
    read_spef $build/finish/$top.spef

    write_timing_model -library_name ${top}_$view -cell_name $top $out/${top}_$view.lib
    puts "views: ${top}_$view.lib at a core period of [format %g [get_property [get_clocks core_clk] period]] ps"
}
