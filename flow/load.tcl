# Open the previous stage

source flow/settings.tcl

# Read the netlist or the saved database
foreach lib $slow_libs { read_liberty $lib }
if {$previous eq "synth"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_verilog $build/synth/$top.v
    link_design $top
} else {
    read_db $build/$previous/$top.odb
}

# Read the constraints strictly
# A query that matches nothing stops the stage, so that no constraint is lost
# without notice. The plain queries come back once the file is read.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [format {
        set found [::plain_%1$s {*}$args]
        if {"-quiet" ni $args && ![llength $found]} { error "%1$s $args matches nothing" }
        return $found
    } $query]
}
set failed [catch {read_sdc flow/kunene_rti.func.sdc} message]
foreach query $queries {
    rename ::$query {}
    rename ::plain_$query ::$query
}
if {$failed} { error $message }
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Find a macro by master and instance name
# The wrapper instance names are fixed, and the hierarchy above them is not.
proc find_macro {master name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp "(^|\[./\])$name\[./\]" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "expected one $master under $name, found [llength $found]"
    }
    return [lindex $found 0]
}

# Save the stage
proc save_stage {stage} {
    global build top
    file mkdir $build/$stage
    write_db $build/$stage/$top.odb
    write_def $build/$stage/$top.def
}
