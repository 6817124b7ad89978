# Kunene-RTI finishing

source flow/settings.tcl
source flow/extract.tcl
set_thread_count $::env(LAYOUT_THREADS)

# Read both corners
# The macros have one view, which serves both corners.
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $build/eco/$top.odb
set ::clock_tree_built 1
read_sdc flow/kunene_rti.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set out $build/finish
file mkdir $out

# Fill the rows
# Each threshold flavour has its own fillers, so that gaps between cells of
# one flavour keep its implant.
set fillers {}
foreach tag {L SL R} { lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag }
filler_placement $fillers
global_connect

# Check placement, supplies, antennas and rules
check_placement -verbose
check_power_grid -net VDD -error_file $out/grid_vdd.rpt
check_power_grid -net VSS -error_file $out/grid_vss.rpt
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
drt::check_drc -output_file $out/drc.rpt
set drc_count [llength [[$block findMarkerCategory DRC] getAllMarkers]]
puts "finish: $drc_count rule violations, $antenna_violations antenna violations"

# Write the layout and the netlist
# The netlist leaves out the fillers, which have no function.
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells $fillers $out/$top.v

# Extract and report timing at both corners
# The constraints are read again once the parasitics are in, so that the
# port budgets count from the register nearest the extracted mean arrival.
extract_routed $out/$top.def $out/$top.spef
foreach corner {slow fast} { read_spef -corner $corner $out/$top.spef }
read_sdc flow/kunene_rti.func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        puts [format "finish: %s %s wns %.1f ps tns %.1f ps" $corner [dict get {max setup min hold} $side] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    report_checks -path_delay max -scenes $corner -group_path_count 5 > $out/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 > $out/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_wire_length -summary
report_design_area

# Point the KLayout technology at this kit's LEF
# The platform's technology names its LEF relative to the flow's own folder,
# and a GDS streamed from elsewhere would lose its vias, so a copy with full
# paths is written beside the DEF.
set channel [open $platform/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lef_entries [join [lmap lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    string cat "<lef-files>" $lef "</lef-files>"
}] "\n   "]
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
regsub {<base-path>[^<]*</base-path>} $technology "<base-path>$platform/KLayout</base-path>" technology
set channel [open $out/asap7.lyt w]
puts -nonewline $channel $technology
close $channel

# Merge the cell layouts into the GDS
# The SRAM macros have a LEF but no layout in the kit, so their cells stay
# empty and the merge is told to allow that.
set gds_files [lmap tag {L SL R} { string cat $platform/gds/asap7sc7p5t_28_ ${tag} _220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fake(ram7_64x256|regfile_128x64)}
exec klayout -zz -rd design_name=$top -rd in_def=$out/$top.def -rd in_files=$gds_files \
    -rd seal_file= -rd out_file=$out/$top.gds -rd tech_file=$out/asap7.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: wrote $out/$top.gds"

# Draw the layout
# OpenROAD reads the DEF in a session of its own and draws it off screen,
# with the macros, the cells and the wires of every routing layer. Only the
# fill cells are hidden.
set hidden " -display_option {Instances/Physical/Fill\\ cell false}"
set picture [join [list \
    "read_lef $tech_lef" \
    {*}[lmap lef [concat $cell_lefs $macro_lefs] { string cat "read_lef " $lef }] \
    "read_def $out/$top.def" \
    "save_image -width 800$hidden $out/$top.png"] "\n"]
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -no_splash -exit << $picture >@ stdout 2>@ stderr
puts "finish: wrote $out/$top.png"
