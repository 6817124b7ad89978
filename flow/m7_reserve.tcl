# Kunene-RTI M7 track reservation

set previous pdn
source flow/load.tcl

# Block every third M7 track over the whole die
# The cluster routes its north-south buses on these tracks across every copy,
# so each blockage is exactly one wire wide and runs from edge to edge. The
# die width is a whole number of periods, so abutted copies line up.
set layer [$tech findLayer $reserved_layer]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set count 0
set index 0
foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$index % $reserved_period == $reserved_phase} {
        odb::dbObstruction_create $block $layer \
            [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
        incr count
    }
    incr index
}
puts "m7_reserve: $count of $index $reserved_layer tracks blocked"

save_stage reserve
