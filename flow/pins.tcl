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

# Keep edge pins between the macro columns
set sram [[ord::get_db] findMaster $sram_master]
set inner_left [expr {$core_llx + double([$sram getWidth]) / $dbu + $macro_halo}]
set inner_right [expr {$core_urx - double([$sram getWidth]) / $dbu - $macro_halo}]
set middle [expr {($inner_left + $inner_right) / 2}]

# Place the clock root at the middle of the north edge
set width [expr {double([[$tech findLayer $edge_pin_layer] getWidth]) / $dbu}]
set tracks [[$block findTrackGrid [$tech findLayer $edge_pin_layer]] getGridX]
foreach x $tracks {
    if {$x >= $middle * $dbu} break
}
place_pin -pin_name core_clk -layer $edge_pin_layer \
    -location [list [expr {double($x) / $dbu}] [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list $width $pin_depth]

# Shader core ports on the south edge
# The launch bus takes the west half of the edge, the credits and core_id the
# next tenth, and the results the rest, east of the hit banks and the drain.
set launch [concat launch_valid launch_ready [bus_bits launch_data 256]]
set results [concat result_valid result_ready result_last [bus_bits result_warp 3] [bus_bits result_data 256]]
set straps [concat credit_tri credit_node [bus_bits core_id 6]]
set span [expr {$inner_right - $inner_left}]
set launch_end [expr {$inner_left + 0.5 * $span}]
set straps_end [expr {$inner_left + 0.6 * $span}]
set_io_pin_constraint -pin_names $launch -region bottom:$inner_left-$launch_end
set_io_pin_constraint -pin_names $straps -region bottom:$launch_end-$straps_end
set_io_pin_constraint -pin_names $results -region bottom:$straps_end-$inner_right

# Fabric, reset and scan ports on the north edge
set north {}
foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} continue
    set name [$port getName]
    if {$name in [concat $west_pins $east_pins $launch $results $straps core_clk]} continue
    lappend north $name
}
set_io_pin_constraint -pin_names $north -region top:$inner_left-$inner_right

# Place the edge pins
place_pins -hor_layers $stream_layer -ver_layers $edge_pin_layer \
    -exclude left:* -exclude right:* -min_distance 2 -min_distance_in_tracks

save_stage pins
