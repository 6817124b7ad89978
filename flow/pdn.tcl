# Kunene-RTI power grid

set previous pins
source flow/load.tcl

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put the M7 straps on free tracks
# Every third M7 track is kept for the cluster's buses, which leaves pairs of
# free tracks. VSS takes the first track of a pair and VDD the second, both at
# the least width, since the next allowed width would cover a kept track.
set m7_tracks [[$block findTrackGrid [$tech findLayer $reserved_layer]] getGridX]
set core_llx [[$block getCoreArea] xMin]
set index 0
foreach x $m7_tracks {
    if {$x > $core_llx + $m7_pitch * $dbu && $index % $reserved_period == $reserved_phase + 1} break
    incr index
}
set m7_track_pitch [expr {double([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / $dbu}]
set m7_offset [expr {double($x - $core_llx) / $dbu}]
set m7_spacing [expr {$m7_track_pitch - $m7_width}]

# Build the core grid
# Its M7 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $reserved_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts
# The stock via array puts V6 cuts 34 nm apart, under the 45 nm that the
# design rules ask, so the cuts are pitched at 78 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]

# Reach the macro supply pins
# The macros carry VDD and VSS as M4 bars across their width, which the M5
# straps of the core grid cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check both supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
