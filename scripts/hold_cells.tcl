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
foreach path [concat [list $database] [dict values $stage_defs]] {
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
dict for {head names} $chains {
    set members [lmap name $names { dict get $hold_cells $name }]
    set ends [endpoints $members]
    set starts [origins [dict get $hold_cells $head]]
    if {[lindex $ends 0 0] eq "deep" || [lindex $starts 0 0] eq "deep"} { incr deep }
    set class [classify $ends $starts]
    dict set class_of $head $class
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

# Print the table
set lines {}
set header [format "%-20s" class]
foreach stage $stages { append header [format " %7s" $stage] }
append header [format " %7s %10s" total "area um2"]
lappend lines $header
set totals {}
foreach class $classes {
    set row [format "%-20s" [dict get $class_titles $class]]
    foreach stage [concat $stages total] {
        set count [lookup $counts "$class $stage" 0]
        append row [format " %7d" $count]
        dict incr totals $stage $count
    }
    append row [format " %10.2f" [lookup $areas $class 0.0]]
    lappend lines $row
}
set row [format "%-20s" all]
foreach stage [concat $stages total] { append row [format " %7d" [dict get $totals $stage]] }
append row [format " %10.2f" $hold_area]
lappend lines $row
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
