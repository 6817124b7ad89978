# Kunene-RTI pins

set previous floorplan
source flow/load.tcl

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]

# List the stream ports bit by bit
# A west pin and its east twin share an offset, so that abutted copies meet
# pin to pin. The lists run in the same order on both edges.
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}
set west_pins [concat tri_in_valid [bus_bits tri_in_data 352] node_in_valid [bus_bits node_in_data 64]]
set east_pins [concat tri_out_valid [bus_bits tri_out_data 352] node_out_valid [bus_bits node_out_data 64]]

# Centre the band on the middle macros
# With two-high columns the lower macro of each column takes that role.
set west_middle [find_macro $sram_master [lindex $west_column 1]]
set east_middle [find_macro $sram_master [lindex $east_column 1]]
set west_centre [expr {([[$west_middle getBBox] yMin] + [[$west_middle getBBox] yMax]) / 2}]
set east_centre [expr {([[$east_middle getBBox] yMin] + [[$east_middle getBBox] yMax]) / 2}]
if {$west_centre != $east_centre} {
    error "pins: middle macros are not level ($west_centre, $east_centre)"
}

# Pick every second M6 track in the band
set tracks [[$block findTrackGrid [$tech findLayer $stream_layer]] getGridY]
set pin_count [llength $west_pins]
set band [expr {($pin_count - 1) * $stream_track_step}]
set centre_track 0
foreach y $tracks {
    if {$y >= $west_centre} break
    incr centre_track
}
set first_track [expr {$centre_track - $band / 2}]

# Place the stream pins
set width [expr {double([[$tech findLayer $stream_layer] getWidth]) / $dbu}]
for {set index 0} {$index < $pin_count} {incr index} {
    set y [expr {double([lindex $tracks [expr {$first_track + $index * $stream_track_step}]]) / $dbu}]
    place_pin -pin_name [lindex $west_pins $index] -layer $stream_layer \
        -location [list [expr {$pin_depth / 2}] $y] -pin_size [list $pin_depth $width]
    place_pin -pin_name [lindex $east_pins $index] -layer $stream_layer \
        -location [list [expr {$die_width - $pin_depth / 2}] $y] -pin_size [list $pin_depth $width]
}
puts "pins: $pin_count stream pins on each side edge"

# Place the north and south pins where release 2.0 put them
# The edge pins once followed the netlist through automatic placement, so
# every RTL change moved them. The table holds release 2.0's places, which
# the cluster's routing meets, and every port that is not a stream pin must
# have exactly one row.
set stream_pins [concat $west_pins $east_pins]
set table flow/edge_pins.tsv
set channel [open $table]
set placed {}
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign [split $line \t] name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} { error "pins: $table names $name, which the block lacks" }
    if {[dict exists $placed $name]} { error "pins: $table names $name twice" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict set placed $name 1
}
close $channel
foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} continue
    set name [$port getName]
    if {$name in $stream_pins || [dict exists $placed $name]} continue
    error "pins: $name has no place in $table"
}
puts "pins: [dict size $placed] north and south pins from $table"

save_stage pins
