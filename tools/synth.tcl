# Kunene-RTI synthesis

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read the SS libraries
# LVT comes first so that flops and clock cells are LVT.
foreach tag {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_128x64.lib]

# Read the cell and macro LEF
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef [list $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/fakeram7_64x256.lef $lef_dir/fakeregfile_128x64.lef]

# Bar cells without a scan twin
# Every flop must become DFFHQN so that the layout can swap it for SDFH.
# The quarter-size and smaller cells are barred as the platform does, for
# congestion, and SLVT flops are barred so that the tree sees LVT sinks only.
set_dont_use [list DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF* ICG* \
    *_ASAP7_75t_R *x1p*_ASAP7_* *xp*_ASAP7_* DFFHQN*_ASAP7_75t_SL]
unset_dont_use ICGx1_ASAP7_75t_L

# Read the RTL
# Paths in the file list count from the repository root, as for Verilator.
set rtl_files {}
set channel [open $::env(RTL_FILELIST)]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} continue
    if {[string match "+incdir+*" $line]} {
        read_rtl -include [string range $line 8 end]
        continue
    }
    if {[string match "-*" $line] || [string match "+*" $line]} {
        error "synth.tcl: unsupported option in $::env(RTL_FILELIST): $line"
    }
    # Leave out the macro models, which Liberty replaces
    if {[string match "*/models/*" $line]} continue
    lappend rtl_files $line
}
close $channel
read_rtl -top $top -parameter LANES=$::env(LANES) $rtl_files

# Keep the units and the registers
set_keep_hierarchy {*}[split $::env(SYNTH_UNITS)]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n s_axi_aresetn}

# Read the functional constraints
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FUNC)

# Synthesize
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_hints $out/hints
write_reference -findings $out/reference.findings $out/reference.v

# Write netlists and reports
write_netlist $out/$top.hier.v
write_netlist -flat $out/$top.v
report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_results > $out/results.rpt
report_checks -path_count 20 > $out/timing.rpt
write_register_record $out/registers.tsv

# Sum cells and area by unit
# A unit whose instances differ is written as variants (test_lane$1), which
# are added up under the unit's name.
set modules {}
set instances {}
set channel [open $out/cells_by_module.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {^=== (\S+) ===$} $line -> module]} continue
    if {[regexp {^=== } $line]} { set module "" }
    if {$module eq ""} continue
    if {[regexp {^\s+(\d+)\s+([\d.]+) cells$} $line -> cells area]} {
        dict set modules $module [list $cells $area]
    } elseif {[regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child] && $child ne "submodules"} {
        dict incr instances $child $count
    }
}
close $channel
set units {}
dict for {module figures} $modules {
    lassign $figures cells area
    set count [expr {[dict exists $instances $module] ? [dict get $instances $module] : 1}]
    regsub {\$\d+$} $module {} unit
    if {![dict exists $units $unit]} { dict set units $unit {0 0 0.0} }
    lassign [dict get $units $unit] sum_count sum_cells sum_area
    dict set units $unit [list [expr {$sum_count + $count}] [expr {$sum_cells + $count * $cells}] \
        [expr {$sum_area + $count * $area}]]
}
set channel [open $out/units.rpt w]
puts $channel [format "%-14s %9s %10s %12s" unit instances cells area_um2]
dict for {unit figures} $units {
    puts $channel [format "%-14s %9d %10d %12.1f" $unit {*}$figures]
}
close $channel

# Count threshold flavours
set flavours {L 0 SL 0}
set total 0
set channel [open $out/cells.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(L|SL|R)$} $line -> count flavour]} {
        dict incr flavours $flavour $count
        incr total $count
    }
}
close $channel
puts [format "synth: %d standard cells, %.1f%% SLVT" $total [expr {100.0 * [dict get $flavours SL] / $total}]]
