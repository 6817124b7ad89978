# Hold cells by class and stage

if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) [file normalize build] }
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7 }
source flow/settings.tcl

# Hold repair names every cell it inserts hold<N>, and the numbers run on
# from stage to stage, so a name keeps its cell through the whole flow.
set hold_pattern {^hold[0-9]+$}
set classes {macro scan sync port stream other}
set class_titles {
    macro  "macro inputs"
    scan   "scan hops"
    sync   "synchronizers"
    port   "ports"
    stream "stream stage pairs"
    other  "other"
}

proc fail {message} {
    puts "hold_cells: FAIL $message"
    exit 1
}

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc lookup {table key default} {
    expr {[dict exists $table $key] ? [dict get $table $key] : $default}
}

# Time the endpoints in one mode and corner
# The report starts a session of this script for each mode and corner,
# because two corners in one session moved hold slacks against sign-off's.
# Each session reads the libraries of its corner and that corner's SPEF
# before the constraints, as sign-off does.
if {[info exists ::env(HOLD_SESSION)]} {
    lassign $::env(HOLD_SESSION) mode corner
    set layout $::env(HOLD_TIMING_LAYOUT)
    set spef [string map [list "{corner}" $corner] $::env(HOLD_SPEF)]
    set sdc flow/$top.$mode.sdc
    foreach path [list $layout $spef $sdc $::env(HOLD_PINS)] {
        if {![file readable $path]} { fail "cannot read $path" }
    }

    # Read every flavour of the corner
    set releases {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib}
    foreach flavour {RVT LVT SLVT} {
        dict for {group release} $releases {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
        }
    }
    read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

    # Read the layout and its parasitics
    puts "hold_cells: $mode at $corner, layout $layout, parasitics $spef"
    if {[file extension $layout] eq ".def"} {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
        read_def $layout
    } else {
        read_db $layout
    }
    read_spef $spef
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { fail "no parasitic annotation summary" }
    if {$unannotated > [llength [[ord::get_db_block] getNets]] / 10} { fail "$spef does not fit $layout" }

    # Read the constraints of the mode
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set_cmd_units -time ps
    with_output_to_variable text { check_setup -verbose -no_clock }
    if {[regexp {(\d+) unclocked register} $text -> unclocked]} { fail "$unclocked register clock pins have no clock" }

    # Write the hold slack of every endpoint
    set channel [open $::env(HOLD_PINS)]
    set names [split [read -nonewline $channel] \n]
    close $channel
    set out [open $::env(HOLD_SLACKS).new w]
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { fail "no pin $name in $layout" }
        puts $out "$name\t[get_property $pin slack_min]"
    }
    puts $out end
    close $out
    file rename -force $::env(HOLD_SLACKS).new $::env(HOLD_SLACKS)
    puts "hold_cells: $mode at $corner, [llength $names] endpoints timed"
    exit
}

# Pick the inputs
# HOLD_STAGE_DEFS pairs each stage, in flow order, with its DEF.
set database [setting HOLD_DATABASE $build/finish/$top.odb]
set stage_defs {}
foreach stage {cts route eco finish} { lappend stage_defs $stage $build/$stage/$top.def }
set stage_defs [setting HOLD_STAGE_DEFS $stage_defs]
if {[llength $stage_defs] % 2 || ![llength $stage_defs]} {
    fail "HOLD_STAGE_DEFS must pair each stage with its DEF"
}
set out [setting HOLD_OUT $build/hold]

# HOLD_POWER names sign-off's power of every instance at TT on the workload,
# and HOLD_TIMER the command that runs a timing session of this script. The
# sessions read the routed DEF by default, which every timer can open.
set power_file [setting HOLD_POWER $build/signoff/$top/power/instances.tsv]
set timer [setting HOLD_TIMER ""]
if {$timer eq ""} { fail "HOLD_TIMER must give the command that runs a timing session" }
set timing_layout [setting HOLD_TIMING_LAYOUT [file rootname $database].def]
set spef_pattern [setting HOLD_SPEF $build/signoff/$top/parasitics/{corner}.spef]
set sessions {{func SS} {func FF} {shift SS} {shift FF}}
set inputs [concat [list $database $power_file $timing_layout] [dict values $stage_defs]]
foreach corner {SS FF} { lappend inputs [string map [list "{corner}" $corner] $spef_pattern] }
foreach path $inputs {
    if {![file readable $path]} { fail "cannot read $path" }
}

# Open the routed layout
puts "hold_cells: reading $database"
foreach lib $slow_libs { read_liberty $lib }
if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no design" }
set dbu [$block getDbUnitsPerMicron]

# Measure a cell
proc area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Sort the masters
set registers {}
foreach cell [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $cell] getName] 1 }
set cell_kinds {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        set view [sta::find_liberty_cell $name]
        if {[$master isBlock]} {
            dict set cell_kinds $name macro
        } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
            dict set cell_kinds $name tie
        } elseif {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])} {
            dict set cell_kinds $name buffer
        } else {
            dict set cell_kinds $name logic
        }
    }
}

# Find the cells without a timing view
# Searches stop at such a cell, as they do at a register.
set unlinked {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[sta::find_liberty_cell $name] ne "NULL"} continue
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { dict set unlinked $name 1 }
    }
}
if {[dict size $unlinked]} {
    puts "hold_cells: no timing view of [join [dict keys $unlinked] {, }], so searches stop there"
}

proc inst_kind {inst} {
    if {[dict exists $::registers [$inst getName]] && ![[$inst getMaster] isBlock]} { return register }
    if {[dict exists $::unlinked [[$inst getMaster] getName]]} { return unknown }
    dict get $::cell_kinds [[$inst getMaster] getName]
}

# Find the hold cells
set hold_cells {}
foreach inst [$block getInsts] {
    if {[regexp $hold_pattern [$inst getName]]} { dict set hold_cells [$inst getName] $inst }
}
puts "hold_cells: [dict size $hold_cells] cells named like $hold_pattern in the layout"
if {![dict size $hold_cells]} { fail "no hold cells found" }
set odd 0
dict for {name inst} $hold_cells {
    if {[inst_kind $inst] ne "buffer"} { incr odd }
}
if {$odd} { puts "hold_cells: $odd hold cells are no longer buffers" }

# Read the hold cells of each stage
# Only the COMPONENTS section is read, and its count must match its header.
proc def_cells {path pattern} {
    set channel [open $path]
    set expected -1
    set count 0
    set found {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> expected]} { set inside 1 }
            continue
        }
        if {[regexp {^END COMPONENTS} $line]} {
            set inside 0
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} {
            incr count
            if {[regexp $pattern $name]} { dict set found $name 1 }
        } elseif {![regexp {^\s*(\+.*)?;?\s*$} $line]} {
            close $channel
            fail "$path: cannot parse component line '$line'"
        }
    }
    close $channel
    if {$expected < 0} { fail "$path has no COMPONENTS section" }
    if {$inside} { fail "$path ends inside its COMPONENTS section" }
    if {$count != $expected} { fail "$path lists $count components, its header $expected" }
    return $found
}

set stage_of {}
set stages [dict keys $stage_defs]
foreach stage $stages {
    set path [dict get $stage_defs $stage]
    puts "hold_cells: reading the components of $stage from $path"
    set present [def_cells $path $hold_pattern]
    set added 0
    dict for {name _} $present {
        if {![dict exists $stage_of $name]} {
            dict set stage_of $name $stage
            incr added
        }
    }
    puts "hold_cells: $stage holds [dict size $present] hold cells, $added of them new"
}
set unknown [lmap name [dict keys $hold_cells] { if {[dict exists $stage_of $name]} continue; set name }]
if {[llength $unknown]} {
    fail "[llength $unknown] hold cells are in no stage DEF, [lindex $unknown 0] first"
}
set gone [lmap name [dict keys $stage_of] { if {[dict exists $hold_cells $name]} continue; set name }]
if {[llength $gone]} { puts "hold_cells: [llength $gone] hold cells of earlier stages are gone from the layout" }

# Walk the netlist
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    return {}
}

# Group the hold cells into chains
# A chain is the set of hold cells joined output to input, so a cell that
# drives two hold cells starts a small tree, which counts as one chain.
set chain_of {}
set chains {}
dict for {name inst} $hold_cells {
    set head $inst
    while 1 {
        set net [input_net $head]
        if {$net eq "NULL"} { fail "hold cell [$head getName] has no input net" }
        lassign [net_driver $net] kind driver
        if {$kind ne "iterm" || ![dict exists $hold_cells [[$driver getInst] getName]]} break
        set head [$driver getInst]
        if {$head eq $inst} { fail "hold cells loop through $name" }
    }
    dict lappend chains [$head getName] $name
    dict set chain_of $name [$head getName]
}
puts "hold_cells: [dict size $chains] chains"

# Follow a chain forward to its endpoints
# The search passes buffers and logic and ends at registers, macros, cells
# without a timing view and output ports. It is bounded, and a chain that
# hits the bound counts as other.
set search_limit 400
proc endpoints {members} {
    set ends {}
    set queue {}
    foreach member $members { lappend queue {*}[output_nets $member] }
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND}} continue
        dict set seen $net 1
        if {[dict size $seen] > $::search_limit} { return [list {deep {}}] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [list output [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {$inst in $members} continue
            set pin [[$iterm getMTerm] getName]
            switch [inst_kind $inst] {
                register { lappend ends [list register [$inst getName] $pin] }
                macro { lappend ends [list macro [$inst getName] $pin] }
                unknown { lappend ends [list unknown [$inst getName] $pin] }
                default { lappend queue {*}[output_nets $inst] }
            }
        }
    }
    return $ends
}

# Follow a chain back to what launches it
proc origins {head} {
    set starts {}
    set queue [list [input_net $head]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        if {[dict size $seen] > $::search_limit} { return [list {deep {}}] }
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            lappend starts [list port [$driver getName]]
            continue
        }
        if {$kind ne "iterm"} {
            lappend starts {undriven {}}
            continue
        }
        set inst [$driver getInst]
        set inst_kind [inst_kind $inst]
        if {$inst_kind in {register macro tie unknown}} {
            lappend starts [list $inst_kind [$inst getName]]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
        }
    }
    return $starts
}

# Name the kind of a macro pin
proc macro_pin_kind {pin} {
    switch -regexp -- $pin {
        {^(wd_in|wdata_in)} { return data }
        {^wmask_in} { return mask }
        {^(addr_in|raddr_in|waddr_in)} { return address }
        default { return control }
    }
}

# Sort a chain into its class
# Classes are tried in the order of the table, so a chain that reaches a
# macro and a register counts as a macro input.
proc is_sync {name} { regexp {(^|\.)u_[A-Za-z0-9_]+_sync\.(meta|q)\$} $name }

proc is_stream {name} { string match u_stream_pipe.* $name }

proc classify {ends starts} {
    set end_kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
    set start_kinds [lsort -unique [lmap start $starts { lindex $start 0 }]]
    if {"deep" in $end_kinds || "deep" in $start_kinds || ![llength $ends]} { return other }
    if {"macro" in $end_kinds} { return macro }
    set scan_ends [lmap end $ends { expr {[lindex $end 0] eq "register" && [lindex $end 2] eq "SI"} }]
    set scan_starts [lmap start $starts {
        expr {[lindex $start 0] eq "register" || ([lindex $start 0] eq "port" && [string match scan_in* [lindex $start 1]])}
    }]
    if {0 ni $scan_ends && 0 ni $scan_starts} { return scan }
    foreach end $ends {
        if {[lindex $end 0] eq "register" && [lindex $end 2] eq "D" && [is_sync [lindex $end 1]]} { return sync }
    }
    if {"port" in $start_kinds || "output" in $end_kinds} { return port }
    set inside 1
    foreach item [concat $ends $starts] {
        if {[lindex $item 0] ne "register" || ![is_stream [lindex $item 1]]} { set inside 0 }
    }
    if {$inside} { return stream }
    return other
}

puts "hold_cells: following [dict size $chains] chains to their endpoints"
set class_of {}
set mixed 0
set macro_pins {}
set other_units {}
set port_groups {}
set deep 0
set class_ends {}
set untimed {}
dict for {head names} $chains {
    set members [lmap name $names { dict get $hold_cells $name }]
    set ends [endpoints $members]
    set starts [origins [dict get $hold_cells $head]]
    if {[lindex $ends 0 0] eq "deep" || [lindex $starts 0 0] eq "deep"} { incr deep }
    set class [classify $ends $starts]
    dict set class_of $head $class
    foreach end $ends {
        lassign $end kind name pin
        switch $kind {
            register - macro { dict set class_ends $class "$name/$pin" 1 }
            output { dict set class_ends $class $name 1 }
            default { dict incr untimed $class }
        }
    }
    set pin_roles [lsort -unique [lmap end $ends {
        if {[lindex $end 0] in {macro output}} { lindex $end 0 } else { lindex $end 2 }
    }]]
    if {[llength $pin_roles] > 1} { incr mixed }
    if {$class eq "macro"} {
        set end [lsearch -inline -index 0 $ends macro]
        dict incr macro_pins [macro_pin_kind [lindex $end 2]] [llength $names]
    }
    if {$class eq "port"} {
        set stems {}
        foreach item [concat $starts $ends] {
            if {[lindex $item 0] ni {port output}} continue
            regsub {\[.*} [lindex $item 1] {} stem
            dict set stems [expr {[lindex $item 0] eq "port" ? "$stem in" : "$stem out"}] 1
        }
        foreach stem [dict keys $stems] { dict incr port_groups $stem [llength $names] }
    }
    if {$class eq "other"} {
        set end [lindex $ends 0]
        set unit [lindex [split [lindex $end 1] .] 0]
        dict incr other_units "$unit [lindex $end 2]" [llength $names]
    }
}
puts "hold_cells: $mixed chains reach endpoints of more than one kind, $deep hit the search bound"

# Count cells and area by class and stage
set counts {}
set areas {}
dict for {name inst} $hold_cells {
    set class [dict get $class_of [dict get $chain_of $name]]
    dict incr counts "$class [dict get $stage_of $name]"
    dict incr counts "$class total"
    dict set areas $class [expr {[lookup $areas $class 0.0] + [area $inst]}]
}

# Measure the core with and without the hold cells
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $inst]}]
    } else {
        set cell_area [expr {$cell_area + [area $inst]}]
    }
}
set hold_area [tcl::mathop::+ 0.0 {*}[dict values $areas]]

# Sum the power of the hold cells
puts "hold_cells: reading the power of every instance from $power_file"
set channel [open $power_file]
set columns [split [gets $channel] \t]
set name_column [lsearch -exact $columns instance]
set power_column [lsearch -exact $columns total_w]
if {$name_column < 0 || $power_column < 0} {
    close $channel
    fail "$power_file has no instance and total_w columns"
}
set power_of {}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields $name_column]
    if {![dict exists $hold_cells $name]} continue
    set value [lindex $fields $power_column]
    if {![string is double -strict $value]} {
        close $channel
        fail "$power_file gives $name the power '$value'"
    }
    dict set power_of $name $value
}
close $channel
set unpowered [lmap name [dict keys $hold_cells] { if {[dict exists $power_of $name]} continue; set name }]
if {[llength $unpowered]} {
    fail "[llength $unpowered] hold cells are missing from $power_file, [lindex $unpowered 0] first"
}
set powers {}
dict for {name watts} $power_of {
    set class [dict get $class_of [dict get $chain_of $name]]
    dict set powers $class [expr {[lookup $powers $class 0.0] + $watts * 1e6}]
}
set hold_power [tcl::mathop::+ 0.0 {*}[dict values $powers]]

# Time the endpoints of every class
# Endpoints behind a cell without a timing view, and chains that hit the
# search bound, stay untimed and are counted below the table.
set end_names {}
dict for {class ends} $class_ends { foreach name [dict keys $ends] { dict set end_names $name 1 } }
file mkdir $out
set pin_file $out/hold_endpoints.txt
set channel [open $pin_file w]
puts $channel [join [dict keys $end_names] \n]
close $channel
set ::env(HOLD_PINS) $pin_file
set ::env(HOLD_TIMING_LAYOUT) $timing_layout
set ::env(HOLD_SPEF) $spef_pattern
set worst {}
foreach session $sessions {
    lassign $session mode corner
    set slack_file $out/hold_slacks.$mode.$corner.tsv
    set log $out/hold_timing.$mode.$corner.log
    file delete $slack_file
    set ::env(HOLD_SESSION) $session
    set ::env(HOLD_SLACKS) $slack_file
    puts "hold_cells: timing [dict size $end_names] endpoints, $mode at $corner, log $log"
    if {[catch { exec {*}$timer scripts/hold_cells.tcl >& $log }] || ![file exists $slack_file]} {
        set channel [open $log]
        set tail [lrange [split [read -nonewline $channel] \n] end-4 end]
        close $channel
        fail "the timing session of $mode at $corner failed, see $log:\n[join $tail \n]"
    }
    set channel [open $slack_file]
    set rows [split [read -nonewline $channel] \n]
    close $channel
    if {[lindex $rows end] ne "end"} { fail "$slack_file is cut short" }
    set slack_of {}
    foreach row [lrange $rows 0 end-1] {
        lassign [split $row \t] name slack
        if {$slack ne "INF" && ![string is double -strict $slack]} { fail "cannot read this line of $slack_file: $row" }
        dict set slack_of $name $slack
    }
    dict for {class ends} $class_ends {
        foreach name [dict keys $ends] {
            if {![dict exists $slack_of $name]} { fail "$slack_file misses $name" }
            set slack [dict get $slack_of $name]
            if {$slack eq "INF" || abs($slack) >= 1e20} continue
            foreach key [list "$class $corner" "all $corner"] {
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $slack $mode $name]
                }
            }
        }
    }
}
unset ::env(HOLD_SESSION)

proc slack_field {key} {
    if {![dict exists $::worst $key]} { return [format " %9s" -] }
    format " %+9.1f" [lindex [dict get $::worst $key] 0]
}

# Print the table
set lines {}
set header [format "%-20s" class]
foreach stage $stages { append header [format " %7s" $stage] }
append header [format " %7s %10s %10s %9s %9s" total "area um2" "power uW" "hold SS" "hold FF"]
lappend lines $header
set totals {}
foreach class $classes {
    set row [format "%-20s" [dict get $class_titles $class]]
    foreach stage [concat $stages total] {
        set count [lookup $counts "$class $stage" 0]
        append row [format " %7d" $count]
        dict incr totals $stage $count
    }
    append row [format " %10.2f %10.2f" [lookup $areas $class 0.0] [lookup $powers $class 0.0]]
    append row [slack_field "$class SS"] [slack_field "$class FF"]
    lappend lines $row
}
set row [format "%-20s" all]
foreach stage [concat $stages total] { append row [format " %7d" [dict get $totals $stage]] }
append row [format " %10.2f %10.2f" $hold_area $hold_power] [slack_field "all SS"] [slack_field "all FF"]
lappend lines $row
lappend lines ""
lappend lines "power: sum of total_w at TT on the workload from $power_file"
lappend lines "hold: worst slack in ps, functional and shift modes, at the endpoints that each class delays,\
    one session for each mode and corner on $timing_layout with that corner's SPEF ($spef_pattern)"
foreach class [concat $classes all] {
    set title [expr {$class eq "all" ? "all" : [dict get $class_titles $class]}]
    set count [expr {$class eq "all" ? [dict size $end_names] : [dict size [lookup $class_ends $class {}]]}]
    set line [format "  %-20s %5d endpoints" $title $count]
    foreach corner {SS FF} {
        if {[dict exists $worst "$class $corner"]} {
            lassign [dict get $worst "$class $corner"] slack mode name
            append line [format ", %s %+.1f ps %s at %s" $corner $slack $mode $name]
        } else {
            append line ", $corner no timed hold check"
        }
    }
    if {$class ne "all" && [dict exists $untimed $class]} { append line ", [dict get $untimed $class] untimed" }
    lappend lines $line
}
lappend lines ""
lappend lines "macro input cells by pin: [join [lmap {kind count} $macro_pins { string cat $kind " " $count }] {, }]"
set ranked [lsort -integer -decreasing -index 1 [lmap {stem count} $port_groups { list $stem $count }]]
lappend lines "port cells by port: [join [lmap pair [lrange $ranked 0 9] { join $pair { } }] {, }]"
set ranked [lsort -integer -decreasing -index 1 [lmap {unit count} $other_units { list $unit $count }]]
lappend lines "other cells by first endpoint: [join [lmap pair [lrange $ranked 0 7] { join $pair { } }] {, }]"
lappend lines ""
lappend lines [format "core %.1f um2, macros %.1f um2, cells %.1f um2 without fill, hold cells %.1f um2" \
    $core_area $macro_area $cell_area $hold_area]
lappend lines [format "utilization of the core: %.2f%% with the hold cells, %.2f%% without" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100 * ($cell_area + $macro_area - $hold_area) / $core_area}]]
lappend lines [format "cells in the core outside the macros: %.2f%% with the hold cells, %.2f%% without" \
    [expr {100 * $cell_area / ($core_area - $macro_area)}] \
    [expr {100 * ($cell_area - $hold_area) / ($core_area - $macro_area)}]]

file mkdir $out
set channel [open $out/hold_cells.rpt w]
puts $channel "# Generated by scripts/hold_cells.tcl from $database"
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel
puts "hold_cells: wrote $out/hold_cells.rpt"
