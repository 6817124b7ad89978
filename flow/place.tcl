# Kunene-RTI placement

set previous scan
source flow/load.tcl
source flow/port_buffers.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Buffer the ports
buffer_ports

# Buffer the inputs that buffer_ports passed over
# It left two bits of the static core_id strap driving gates directly.
buffer_bare_inputs

# Make the input port buffers delay cells
set db [ord::get_db]
set delay_buffers {}
foreach port [get_ports $input_delay_ports] {
    set iterms [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms]
    if {![llength $iterms]} continue
    if {[llength $iterms] != 1} { error "place: [get_full_name $port] has no single port buffer" }
    set buffer [[lindex $iterms 0] getInst]
    $buffer swapMaster [$db findMaster $input_delay_buffer]
    lappend delay_buffers [$buffer getName]
}
set_dont_touch [get_cells $delay_buffers]
puts "place: [llength $delay_buffers] input port buffers are $input_delay_buffer"

# Find the stream stages
# Stage registers are found by name and port buffers on the pin's net. The
# pins run in the same order on both edges, so a bit's input and output
# stages face each other.
set block [ord::get_db_block]
set stage_registers {}
foreach inst [$block getInsts] {
    if {![regexp {^u_stream_pipe\.(tri|node)_(in|out)(_valid)?_q(\\\[(\d+)\\\])?\$} [$inst getName] \
            -> stream side valid - bit]} continue
    if {$valid ne ""} {
        dict set stage_registers ${stream}_${side}_valid $inst
    } else {
        dict set stage_registers "${stream}_${side}_data\[$bit\]" $inst
    }
}
if {[dict size $stage_registers] != 836} {
    error "place: found [dict size $stage_registers] stream stage registers, not 836"
}

# Collect the free intervals of each row
# Taps and end caps are the only cells placed so far. Each row keeps a list
# of the spans that are taken.
proc row_spans {block} {
    set spans {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        dict set spans $y {}
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $spans
}

# Place one stage cell in the strip
# The cell takes the first free sites of the row, counted from the column
# edge inwards, among the rows within reach of its pin whose next free site
# lies nearest the edge.
proc place_in_strip {inst pin_y edge direction} {
    global block dbu stream_stage_reach stream_stage_gap stream_stage_width strip_rows spans
    set master [$inst getMaster]
    set width [$master getWidth]
    set gap [expr {round($stream_stage_gap * $dbu)}]
    set reach [expr {round($stream_stage_reach * $dbu)}]
    set limit [expr {round($stream_stage_width * $dbu)}]
    set best {}
    foreach row $strip_rows {
        lassign $row row_y row_height row_x row_end site orient
        if {abs($row_y + $row_height / 2 - $pin_y) + $row_height / 2 > $reach} continue
        set offset 0
        while {$offset + $width <= $limit} {
            if {$direction > 0} {
                set left [expr {$row_x + int(ceil(double($edge + $offset - $row_x) / $site)) * $site}]
            } else {
                set left [expr {$row_x + int(floor(double($edge - $offset - $width - $row_x) / $site)) * $site}]
            }
            set right [expr {$left + $width}]
            set clash ""
            foreach span [dict get $spans $row_y] {
                lassign $span from to
                if {$left < $to + $gap && $right + $gap > $from} { set clash $span }
            }
            if {$clash eq ""} break
            lassign $clash from to
            set offset [expr {$direction > 0 ? $to + $gap - $edge : $edge - $from + $gap}]
        }
        if {$offset + $width > $limit || $left < $row_x || $left + $width > $row_end} continue
        if {![llength $best] || $offset < [lindex $best 0]} {
            set best [list $offset $left $row_y $orient]
        }
    }
    if {![llength $best]} { error "place: no room in the stream strip for [$inst getName]" }
    lassign $best offset left row_y orient
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    dict lappend spans $row_y [list $left [expr {$left + $width}]]
}

# Place both stages and their port buffers
# A bit's port buffer goes nearest the column and its register just inside
# it, so the stream pins reach their buffers across the column alone.
set spans [row_spans $block]
set strip_rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [[$row getSite] getWidth]
    set end [expr {$x + [$row getSiteCount] * $site}]
    lappend strip_rows [list $y [[$row getSite] getHeight] $x $end $site [$row getOrient]]
}
set strip_rows [lsort -unique $strip_rows]
set west_edge [expr {[[[find_macro $sram_master [lindex $west_column 1]] getBBox] xMax] + round($macro_halo * $dbu)}]
set east_edge [expr {[[[find_macro $sram_master [lindex $east_column 1]] getBBox] xMin] - round($macro_halo * $dbu)}]
set stage_buffers {}
foreach {side edge direction} [list in $west_edge 1 out $east_edge -1] {
    set pins {}
    dict for {pin register} $stage_registers {
        if {![string match *_${side}_* $pin]} continue
        set bterm [$block findBTerm $pin]
        set iterms [[$bterm getNet] getITerms]
        if {[llength $iterms] != 1} { error "place: $pin has no single port buffer" }
        set box [$bterm getBBox]
        lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $pin [[lindex $iterms 0] getInst] $register]
    }
    foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry pin_y pin buffer register
        place_in_strip $buffer $pin_y $edge $direction
        lappend stage_buffers $buffer
    }
    foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry pin_y pin buffer register
        place_in_strip $register $pin_y $edge $direction
    }
    puts "place: [llength $pins] stream $side stage registers and port buffers in the strip"
}
set_dont_touch [get_cells [lmap buffer $stage_buffers { $buffer getName }]]

# Place globally, timing-driven
global_placement -timing_driven -density $place_density

# Free the stage registers
# Repair may resize a register, so it must stay movable by the legalizer.
# The port buffers stay fixed.
dict for {pin register} $stage_registers {
    $register setPlacementStatus PLACED
}

# Measure the cell area
proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Size the spare clusters
set cluster_area [master_area [$db findMaster $spare_tie]]
foreach {kind cell count} $spare_cluster {
    set cluster_area [expr {$cluster_area + $count * [master_area [$db findMaster $cell]]}]
}
set cluster_count $spare_clusters
puts [format "place: %d spare clusters of %.2f um2, %.2f%% of %.0f um2 of cells" $cluster_count $cluster_area \
    [expr {100.0 * $cluster_count * $cluster_area / $cell_area}] $cell_area]

# Group the registers by unit
# A register's unit is the first u_ level of its name. The reset
# synchronizers are too small to count as units, and the stream stages keep
# their strips to themselves.
set unit_registers {}
set in_strips {}
dict for {pin inst} $stage_registers { dict set in_strips [$inst getName] 1 }
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $in_strips [$inst getName]]} continue
    foreach part [lrange [split [$inst getName] .] 0 end-1] {
        if {[string match u_* $part]} {
            dict lappend unit_registers $part $inst
            break
        }
    }
}
set register_total 0
dict for {unit members} $unit_registers {
    if {[llength $members] < 50} {
        dict unset unit_registers $unit
    } else {
        incr register_total [llength $members]
    }
}

# Share the clusters by register count
# Every unit gets one, and the rest go by largest remainder.
set shares {}
set given 0
dict for {unit members} $unit_registers {
    set quota [expr {double($cluster_count - [dict size $unit_registers]) * [llength $members] / $register_total}]
    dict set shares $unit [expr {1 + int($quota)}]
    incr given [expr {1 + int($quota)}]
    lappend remainders [list [expr {$quota - int($quota)}] $unit]
}
foreach pair [lsort -real -decreasing -index 0 $remainders] {
    if {$given >= $cluster_count} break
    dict incr shares [lindex $pair 1]
    incr given
}

# Find the cluster sites
# Each unit's registers are cut into equal slices along its longer side,
# and a cluster stands at the median of each slice.
set sites {}
foreach unit [lsort [dict keys $shares]] {
    set points [lmap inst [dict get $unit_registers $unit] { $inst getLocation }]
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set slices [dict get $shares $unit]
    for {set slice 0} {$slice < $slices} {incr slice} {
        set part [lrange $points [expr {$slice * [llength $points] / $slices}] \
            [expr {($slice + 1) * [llength $points] / $slices - 1}]]
        set middle [expr {[llength $part] / 2}]
        lappend sites [list $unit [lindex [lsort -integer [lmap point $part { lindex $point 0 }]] $middle] \
            [lindex [lsort -integer [lmap point $part { lindex $point 1 }]] $middle]]
    }
}

# Add the spare cells
# Inputs are tied low and outputs left open. The flops take the core clock,
# so that a fix finds them on the tree. Gates and ties are kept from repair;
# flops stay free, since the tree builder stops at a flop kept from repair.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clock_net [[$block findBTerm core_clk] getNet]
set kept {}
set number 0
foreach site $sites {
    lassign $site unit x y
    set prefix [format spare_%02d $number]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie_0]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    foreach {kind cell count} $spare_cluster {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
            lappend cells $inst
        }
    }
    $tie_net setDoNotTouch 1

    # Stack the cluster in three rows at its site
    set row [expr {max(0, ($y - [$core yMin]) / $row_height - 1)}]
    set cursors [list $x $x $x]
    foreach inst $cells {
        set line [expr {[lsearch $cells $inst] % 3}]
        set left [expr {[lindex $cursors $line] / $site_width * $site_width}]
        $inst setLocation $left [expr {[$core yMin] + ($row + $line) * $row_height}]
        $inst setPlacementStatus PLACED
        lset cursors $line [expr {$left + [[$inst getMaster] getWidth]}]
        if {![string match *_flop_* [$inst getName]]} { lappend kept [$inst getName] }
    }
    puts [format "place: %s of %d cells near %s at %.1f %.1f um" $prefix [llength $cells] $unit \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr number
}
set_dont_touch [get_cells $kept]

# Keep the port buffers at their pins
# Timing repair would otherwise replace them with buffers near their loads,
# and a stream input then showed 27 fF to the copy that drives it. Each port
# buffer, or the inverter that timing-driven placement put in its place,
# moves to the nearest place beside its pin outside the macro halos, and its
# port net is kept from repair. The scan ports are left to the stitching,
# which wires them afresh, and the stream buffers already stand in their
# strips.
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $clock_ports || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[regexp {^scan_(in|out)\[} [$bterm getName]]} continue
    if {[dict exists $stage_registers [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 1
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set pin [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
    foreach box $keep_outs {
        lassign $box box_left box_bottom box_right box_top
        if {$x < $box_left || $x > $box_right || $y < $box_bottom || $y > $box_top} continue
        set moves [list [list [expr {$x - $box_left}] [expr {$box_left - [[$inst getMaster] getWidth]}] $y] \
            [list [expr {$box_right - $x}] $box_right $y] \
            [list [expr {$y - $box_bottom}] $x [expr {$box_bottom - [[$inst getMaster] getHeight]}]] \
            [list [expr {$box_top - $y}] $x $box_top]]
        set inside {}
        foreach move $moves {
            lassign $move distance new_x new_y
            if {$new_x >= [$core xMin] && $new_x + [[$inst getMaster] getWidth] <= [$core xMax]
                    && $new_y >= [$core yMin] && $new_y + [[$inst getMaster] getHeight] <= [$core yMax]} {
                lappend inside $move
            }
        }
        lassign [lindex [lsort -integer -index 0 $inside] 0] distance x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr kept
}
puts "place: $kept port buffers kept beside their pins"

# Repair slew, load and fanout
# The scan enable is held by case analysis in this mode, but it still needs
# a buffer tree for shift, so its port net is repaired too.
estimate_parasitics -placement
repair_design -case_ports

# Legalize
detailed_placement
check_placement

# Connect the new cells to the supplies
global_connect

# Report timing at SS
set reports $build/place
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports/timing.rpt
report_tns -digits 1 >> $reports/timing.rpt
report_worst_slack -min -digits 1 >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/timing.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 5 -digits 1 > $reports/paths.rpt
report_checks -path_delay max -path_group s_axi_aclk -group_path_count 2 -digits 1 >> $reports/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
report_design_area > $reports/area.rpt

save_stage place
write_verilog $build/place/$top.v
