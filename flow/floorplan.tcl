# Kunene-RTI floorplan

set previous synth
source flow/load.tcl

# Measure cells as they will be after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells with scan flops %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Check the fixed outline
# The die is set in the settings. Its width and height must stay whole steps,
# so that abutted copies keep the rails and the reserved M7 tracks in phase.
foreach {size step} [list $die_width $die_width_step $die_height $die_height_step] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "floorplan: $size um is not a whole number of $step um steps"
    }
}
set core_box [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
lassign $core_box core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
puts [format "floorplan: die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um, utilization %.2f%%" \
    $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site
source $platform/openRoad/make_tracks.tcl

# Find the macros
set macros {}
foreach name [concat $west_column $east_column] {
    dict set macros $name [find_macro $sram_master $name]
}
foreach name $hit_banks {
    dict set macros $name [find_macro $regfile_master $name]
}
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set regfile [[ord::get_db] findMaster $regfile_master]
set regfile_width [expr {double([$regfile getWidth]) / $dbu}]

# Snap macros to the M4 pitch
# The kit's pins sit on the 48 nm M4 pitch from the macro's own origin, so a
# macro whose y is a multiple of 48 nm has every pin on a track. The spacing
# is rounded up to that pitch as well.
set m4_pitch 0.048
set spacing [expr {ceil($macro_spacing / $m4_pitch) * $m4_pitch}]
proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }

# Decide the column height
# Each column stands against its edge, centred north to south, with its pins
# towards the centre. The kit has every pin on the left edge, so the west
# column is mirrored.
set column_height [expr {3 * $sram_height + 2 * $spacing}]
set three_high [expr {$::env(LANES) > 1 && $core_height - 2 * $macro_edge_margin >= $column_height}]
set core_middle_y [expr {($core_lly + $core_ury) / 2}]
if {$three_high} {
    set column_top [snap [expr {$core_middle_y + $column_height / 2}] $m4_pitch]
    set stacked 3
} else {
    set column_top [snap [expr {$core_ury - $macro_edge_margin - $m4_pitch / 2}] $m4_pitch]
    set stacked 2
}
puts "floorplan: columns of $stacked macros"

# Place the columns
set east_x [expr {$core_urx - $sram_width}]
for {set row 0} {$row < $stacked} {incr row} {
    set y [expr {$column_top - ($row + 1) * $sram_height - $row * $spacing}]
    place_macro -macro_name [[dict get $macros [lindex $west_column $row]] getName] \
        -location [list $core_llx $y] -orientation MY -exact
    place_macro -macro_name [[dict get $macros [lindex $east_column $row]] getName] \
        -location [list $east_x $y] -orientation R0 -exact
}

# Move the third macros to the south edge
# A core too low for three macros keeps two in each column, and the third
# stands on the south edge beside its column, pins towards the centre.
if {!$three_high} {
    set y [snap [expr {$core_lly + $macro_edge_margin + $m4_pitch / 2}] $m4_pitch]
    place_macro -macro_name [[dict get $macros [lindex $west_column 2]] getName] \
        -location [list [expr {$core_llx + $sram_width + $spacing + $macro_halo}] $y] -orientation MY -exact
    place_macro -macro_name [[dict get $macros [lindex $east_column 2]] getName] \
        -location [list [expr {$east_x - $spacing - $macro_halo - $sram_width}] $y] -orientation R0 -exact
}

# Place the hit banks
# Both banks face a channel on the centre line, where the compare logic of
# the hit update sits between their pins.
set y [snap [expr {$core_lly + $macro_edge_margin + $m4_pitch / 2}] $m4_pitch]
set middle_x [expr {($core_llx + $core_urx) / 2}]
place_macro -macro_name [[dict get $macros [lindex $hit_banks 0]] getName] \
    -location [list [expr {$middle_x - $hit_bank_channel / 2 - $regfile_width}] $y] -orientation MY -exact
place_macro -macro_name [[dict get $macros [lindex $hit_banks 1]] getName] \
    -location [list [expr {$middle_x + $hit_bank_channel / 2}] $y] -orientation R0 -exact

# Fix the macros
dict for {name inst} $macros {
    $inst setPlacementStatus FIRM
}

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
