# Hold cells by class, unit and stage

if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) [file normalize build] }
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7 }
source flow/settings.tcl

# Hold repair names every cell it inserts hold<N>, and the numbers run on
# from stage to stage, so a name keeps its cell through the whole flow.
set hold_pattern {^hold[0-9]+$}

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

# Keep the worse of two slacks, where INF or a huge value means no check
proc unchecked {slack} { expr {$slack eq "INF" || abs($slack) >= 1e20} }

proc worse {a b} {
    if {[unchecked $b]} { return $a }
    if {[unchecked $a] || $b < $a} { return $b }
    return $a
}

# Set the bins of the setup table in ps
set setup_bounds {50 100 200}

# Time the endpoints and hold cells in one mode and corner
# The report starts a session of this script for each mode, corner and
# period, because two corners in one session moved hold slacks against
# sign-off's. The functional mode reads its period from CORE_PERIOD_PS.
# Each session reads the libraries of its corner and that corner's SPEF
# before the constraints, as sign-off does.
if {[info exists ::env(HOLD_SESSION)]} {
    lassign $::env(HOLD_SESSION) mode corner
    set layout $::env(HOLD_TIMING_LAYOUT)
    set spef [string map [list "{corner}" $corner] $::env(HOLD_SPEF)]
    set sdc flow/$top.$mode.sdc
    foreach path [list $layout $spef $sdc $::env(HOLD_PINS) $::env(HOLD_CELL_LIST)] {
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

    # Read the endpoints and the hold cells
    set channel [open $::env(HOLD_PINS)]
    set names [split [read -nonewline $channel] \n]
    close $channel
    set channel [open $::env(HOLD_CELL_LIST)]
    set cell_names [split [read -nonewline $channel] \n]
    close $channel

    # Write every endpoint's slacks and capture clocks
    set out [open $::env(HOLD_SLACKS).new w]
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { fail "no pin $name in $layout" }
        set clocks {}
        if {[string first / $name] >= 0} {
            foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
                if {![get_property $clock_pin is_register_clock]} continue
                foreach clock [get_property $clock_pin clocks] { lappend clocks [get_property $clock name] }
            }
        }
        set clocks [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "-"}]
        puts $out [join [list endpoint $name [get_property $pin slack_min] [get_property $pin slack_max] $clocks] \t]
    }

    # Write the worst setup slack of the paths through every hold cell
    # A pin's slack leaves out the clock reconvergence credit, so it can read
    # up to that credit low. Cells under the top bound of the setup table are
    # timed again path by path, which takes about a second a cell, so every
    # slack under that bound is exact and the rest are lower bounds.
    set exact 0
    foreach name $cell_names {
        set cell [get_cells -quiet $name]
        if {![llength $cell]} { fail "no hold cell $name in $layout" }
        set setup INF
        set outputs {}
        foreach pin [get_pins -of_objects $cell] {
            set setup [worse $setup [get_property $pin slack_max]]
            if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
        }
        if {$mode eq "func" && $corner eq "SS" && ![unchecked $setup] && $setup < [lindex $setup_bounds end]} {
            set setup INF
            foreach path [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -endpoint_path_count 1] {
                set setup [worse $setup [get_property $path slack]]
            }
            if {[unchecked $setup]} { fail "no setup path through $name, whose pins have a setup slack" }
            incr exact
        }
        puts $out [join [list cell $name $setup] \t]
    }
    puts $out end
    close $out
    file rename -force $::env(HOLD_SLACKS).new $::env(HOLD_SLACKS)
    puts "hold_cells: $mode at $corner, [llength $names] endpoints and [llength $cell_names] hold cells timed,\
        $exact cells path by path"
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
set jobs [setting HOLD_JOBS 1]
if {![string is integer -strict $jobs] || $jobs < 1} { fail "HOLD_JOBS '$jobs' is not a session count" }
set inputs [concat [list $database $power_file $timing_layout] [dict values $stage_defs]]
foreach corner {SS FF} { lappend inputs [string map [list "{corner}" $corner] $spef_pattern] }
foreach path $inputs {
    if {![file readable $path]} { fail "cannot read $path" }
}

# Read the core period of each grade
# Every sign-off configuration of the block sets the period of its functional
# mode, and setup through the hold cells is timed at each of them.
set periods {}
foreach config [lsort [glob -nocomplain signoff/$top*.toml]] {
    if {[regexp {\.(limits|common)\.toml$} $config]} continue
    set channel [open $config]
    set tables [split [string map {"\[\[" \x01} [read $channel]] \x01]
    close $channel
    set found 0
    foreach table $tables {
        if {![regexp {^mode\]\]\s+name\s*=\s*"func"} $table]} continue
        if {![regexp {CORE_PERIOD_PS\s*=\s*"([0-9]+(\.[0-9]+)?)"} $table -> period]} {
            fail "$config sets no CORE_PERIOD_PS in its functional mode"
        }
        lappend periods $period
        set found 1
    }
    if {!$found} { fail "$config has no functional mode" }
}
set periods [lsort -real -unique $periods]
if {![llength $periods]} { fail "no sign-off configuration gives a core period" }
puts "hold_cells: grades at [join $periods { and }] ps"

# List the sessions in the order they start
# Hold is read in every session. The functional mode is timed at SS at each
# grade's period for setup, and at FF at the shortest.
set sessions {}
foreach period $periods { lappend sessions [list func SS $period] }
lappend sessions [list func FF [lindex $periods 0]] {shift SS -} {shift FF -}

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

# Follow a hold cell forward to its endpoints
# The search passes buffers, logic and later hold cells and ends at
# registers, macros, cells without a timing view and output ports. A cell
# that reaches no endpoint within the bound cannot be sorted, so it fails.
set search_limit 400
proc endpoints {start} {
    set ends {}
    set queue [output_nets $start]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND}} continue
        dict set seen $net 1
        if {[dict size $seen] > $::search_limit} { return deep }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [list output [$bterm getName] {}] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {$inst eq $start} continue
            set pin [[$iterm getMTerm] getName]
            switch [inst_kind $inst] {
                register { lappend ends [list register [$inst getName] $pin] }
                macro { lappend ends [list macro [$inst getName] $pin] }
                unknown { lappend ends [list unknown [$inst getName] $pin] }
                default { lappend queue {*}[output_nets $inst] }
            }
        }
    }
    return [lsort -unique $ends]
}

proc end_key {end} {
    lassign $end kind name pin
    expr {$kind eq "output" ? $name : "$name/$pin"}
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

# Name the unit of an endpoint
# A unit is the top-level instance that holds the endpoint, behind any
# generate block (lane1.u_lane1). A macro counts as a unit of its own.
proc unit_of {end} {
    lassign $end kind name
    if {$kind eq "output"} { return "output ports" }
    if {$kind eq "macro"} { return [regsub {\.u_macro$} $name {}] }
    set path {}
    foreach part [lrange [split $name .] 0 end-1] {
        lappend path $part
        if {[string match u_* $part]} { return [join $path .] }
    }
    return top
}

# Sort a chain into its class
# Classes are tried in this order, so a chain that reaches a macro and a
# register counts as a macro input. Scan hops are split by the clock of
# their endpoints once the sessions have timed them.
set classes {fabric_scan core_scan stream_in launch_in port macro sync stream other}
set class_titles {
    fabric_scan "fabric scan hops"
    core_scan   "core scan hops"
    stream_in   "stream inputs"
    launch_in   "launch inputs"
    port        "other ports"
    macro       "macro inputs"
    sync        "synchronizers"
    stream      "stream stage pairs"
    other       "other"
}

proc is_sync {name} { regexp {(^|\.)u_[A-Za-z0-9_]+_sync\.(meta|q)\$} $name }

proc is_stream {name} { string match u_stream_pipe.* $name }

proc port_class {starts} {
    set names [lmap start $starts { if {[lindex $start 0] ne "port"} continue; lindex $start 1 }]
    foreach name $names {
        if {[regexp {^(tri|node)_in_(data|valid)(\[|$)} $name]} { return stream_in }
    }
    foreach name $names {
        if {[regexp {^launch_(data|valid)(\[|$)} $name]} { return launch_in }
    }
    return port
}

proc classify {ends starts} {
    set end_kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
    set start_kinds [lsort -unique [lmap start $starts { lindex $start 0 }]]
    if {"deep" in $start_kinds} { return other }
    if {"macro" in $end_kinds} { return macro }
    set scan_ends [lmap end $ends { expr {[lindex $end 0] eq "register" && [lindex $end 2] eq "SI"} }]
    set scan_starts [lmap start $starts {
        expr {[lindex $start 0] eq "register" || ([lindex $start 0] eq "port" && [string match scan_in* [lindex $start 1]])}
    }]
    if {0 ni $scan_ends && 0 ni $scan_starts} { return scan }
    foreach end $ends {
        if {[lindex $end 0] eq "register" && [lindex $end 2] eq "D" && [is_sync [lindex $end 1]]} { return sync }
    }
    if {"port" in $start_kinds || "output" in $end_kinds} { return [port_class $starts] }
    set inside 1
    foreach item [concat $ends $starts] {
        if {[lindex $item 0] ne "register" || ![is_stream [lindex $item 1]]} { set inside 0 }
    }
    if {$inside} { return stream }
    return other
}

# Follow every hold cell to its endpoints
puts "hold_cells: following [dict size $hold_cells] hold cells to their endpoints"
set cell_ends {}
set end_records {}
dict for {name inst} $hold_cells {
    set ends [endpoints $inst]
    if {$ends eq "deep"} { fail "hold cell $name passes $search_limit nets without reaching its endpoints" }
    if {![llength $ends]} { fail "hold cell $name reaches no endpoint" }
    dict set cell_ends $name [lmap end $ends { end_key $end }]
    foreach end $ends { dict set end_records [end_key $end] $end }
}
puts "hold_cells: [dict size $end_records] endpoints behind the hold cells"

# Sort the chains
puts "hold_cells: sorting [dict size $chains] chains"
set chain_class {}
set chain_keys {}
set mixed 0
set deep 0
set macro_pins {}
set port_chains {}
dict for {head names} $chains {
    set keys {}
    foreach name $names {
        foreach key [dict get $cell_ends $name] { dict set keys $key 1 }
    }
    set ends [lmap key [dict keys $keys] { dict get $end_records $key }]
    set starts [origins [dict get $hold_cells $head]]
    if {[lindex $starts 0 0] eq "deep"} { incr deep }
    set class [classify $ends $starts]
    dict set chain_class $head $class
    dict set chain_keys $head [dict keys $keys]
    set pin_roles [lsort -unique [lmap end $ends {
        if {[lindex $end 0] in {macro output}} { lindex $end 0 } else { lindex $end 2 }
    }]]
    if {[llength $pin_roles] > 1} { incr mixed }
    if {$class eq "macro"} {
        set end [lsearch -inline -index 0 $ends macro]
        dict incr macro_pins [macro_pin_kind [lindex $end 2]] [llength $names]
    }
    if {$class in {stream_in launch_in port}} {
        set stems {}
        foreach item [concat $starts $ends] {
            if {[lindex $item 0] ni {port output}} continue
            regsub {\[.*} [lindex $item 1] {} stem
            dict set stems [expr {[lindex $item 0] eq "port" ? "$stem in" : "$stem out"}] 1
        }
        dict set port_chains $head [dict keys $stems]
    }
}
puts "hold_cells: $mixed chains reach endpoints of more than one kind,\
    $deep pass the search bound back to their start and count as other"

# Write the endpoints and hold cells to time
# Endpoints behind a cell without a timing view stay untimed and are
# counted below the tables.
file mkdir $out
set timed_ends [lmap key [dict keys $end_records] {
    if {[lindex [dict get $end_records $key] 0] eq "unknown"} continue
    set key
}]
set pin_file $out/hold_endpoints.txt
set channel [open $pin_file w]
puts $channel [join $timed_ends \n]
close $channel
set cell_file $out/hold_cell_names.txt
set channel [open $cell_file w]
puts $channel [join [dict keys $hold_cells] \n]
close $channel

# Run the timing sessions
# HOLD_JOBS sessions run side by side, each with the threads that HOLD_TIMER
# gives it.
set ::env(HOLD_PINS) $pin_file
set ::env(HOLD_CELL_LIST) $cell_file
set ::env(HOLD_TIMING_LAYOUT) $timing_layout
set ::env(HOLD_SPEF) $spef_pattern

proc session_tag {session} {
    lassign $session mode corner period
    expr {$period eq "-" ? "$mode.$corner" : "$mode.$corner.$period"}
}

proc wait_session {} {
    set ::running [lassign $::running job]
    lassign $job channel session log
    set failed [catch { close $channel }]
    set slack_file $::out/hold_slacks.[session_tag $session].tsv
    if {$failed || ![file exists $slack_file]} {
        foreach other $::running { catch { exec kill {*}[pid [lindex $other 0]] } }
        set channel [open $log]
        set tail [lrange [split [read -nonewline $channel] \n] end-4 end]
        close $channel
        fail "the timing session [session_tag $session] failed, see $log:\n[join $tail \n]"
    }
    puts "hold_cells: session [session_tag $session] finished"
}

set running {}
foreach session $sessions {
    if {[llength $running] >= $jobs} { wait_session }
    lassign $session mode corner period
    set tag [session_tag $session]
    set log $out/hold_timing.$tag.log
    file delete $out/hold_slacks.$tag.tsv
    set ::env(HOLD_SESSION) [list $mode $corner]
    set ::env(HOLD_SLACKS) $out/hold_slacks.$tag.tsv
    if {$period ne "-"} { set ::env(CORE_PERIOD_PS) $period }
    puts "hold_cells: timing [llength $timed_ends] endpoints and [dict size $hold_cells] hold cells,\
        $mode at $corner[expr {$period eq "-" ? "" : " at $period ps"}], log $log"
    lappend running [list [open |[list {*}$timer scripts/hold_cells.tcl >& $log] w] $session $log]
}
while {[llength $running]} { wait_session }
unset ::env(HOLD_SESSION)

# Read the slacks of every session
# Hold takes the worst of all sessions at a corner, setup the functional
# mode at SS at each grade.
set end_hold {}
set end_clocks {}
set cell_setup {}
foreach session $sessions {
    lassign $session mode corner period
    set slack_file $out/hold_slacks.[session_tag $session].tsv
    set channel [open $slack_file]
    set rows [split [read -nonewline $channel] \n]
    close $channel
    if {[lindex $rows end] ne "end"} { fail "$slack_file is cut short" }
    set seen_ends {}
    set seen_cells {}
    foreach row [lrange $rows 0 end-1] {
        set fields [split $row \t]
        set kind [lindex $fields 0]
        if {$kind eq "endpoint" && [llength $fields] == 5} {
            lassign $fields kind name hold setup clocks
        } elseif {$kind eq "cell" && [llength $fields] == 3} {
            lassign $fields kind name setup
            set hold INF
        } else {
            fail "cannot read this line of $slack_file: $row"
        }
        foreach slack [list $hold $setup] {
            if {$slack ne "INF" && ![string is double -strict $slack]} { fail "cannot read this line of $slack_file: $row" }
        }
        if {$kind eq "cell"} {
            if {![dict exists $hold_cells $name]} { fail "$slack_file times $name, which is no hold cell" }
            dict set seen_cells $name 1
            if {$mode eq "func" && $corner eq "SS"} { dict set cell_setup "$period $name" $setup }
            continue
        }
        if {![dict exists $end_records $name]} { fail "$slack_file times $name, which no hold cell reaches" }
        dict set seen_ends $name 1
        if {$clocks ne "-"} {
            foreach clock [split $clocks ,] { dict set end_clocks $name $clock 1 }
        }
        if {[unchecked $hold]} continue
        set key "$corner $name"
        if {![dict exists $end_hold $key] || $hold < [lindex [dict get $end_hold $key] 0]} {
            dict set end_hold $key [list $hold $mode]
        }
    }
    if {[dict size $seen_ends] != [llength $timed_ends]} { fail "$slack_file misses endpoints" }
    if {[dict size $seen_cells] != [dict size $hold_cells]} { fail "$slack_file misses hold cells" }
}

# Split the scan hops by clock
# The chains never cross between the clocks, so every hop ends on one.
dict for {head class} $chain_class {
    if {$class ne "scan"} continue
    set clocks {}
    foreach key [dict get $chain_keys $head] {
        foreach clock [dict keys [lookup $end_clocks $key {}]] { dict set clocks $clock 1 }
    }
    switch -- [lsort [dict keys $clocks]] {
        s_axi_aclk { dict set chain_class $head fabric_scan }
        core_clk { dict set chain_class $head core_scan }
        default { fail "the scan hop through $head ends on the clocks '[join [dict keys $clocks] ,]'" }
    }
}

# Count the scan inputs behind cells of other classes
# The repair can put a hop's cell ahead of a functional load of the same
# register output. The cell then also delays data inputs, so its chain keeps
# the class of those and is listed here by the clock of its scan inputs.
set shared {}
dict for {head class} $chain_class {
    if {$class in {fabric_scan core_scan}} continue
    set clocks {}
    foreach key [dict get $chain_keys $head] {
        set end [dict get $end_records $key]
        if {[lindex $end 0] ne "register" || [lindex $end 2] ne "SI"} continue
        foreach clock [dict keys [lookup $end_clocks $key {}]] { dict set clocks $clock 1 }
    }
    foreach clock [dict keys $clocks] { dict incr shared "$class $clock" [llength [dict get $chains $head]] }
}

# Give every hold cell its class, unit and slacks
# A cell whose endpoints lie in several units counts in the unit that holds
# most of them.
set class_of {}
set unit_of_cell {}
set cell_hold {}
set spread 0
dict for {name keys} $cell_ends {
    set class [dict get $chain_class [dict get $chain_of $name]]
    dict set class_of $name $class
    set units {}
    set hold INF
    foreach key $keys {
        dict incr units [unit_of [dict get $end_records $key]]
        if {[dict exists $end_hold "FF $key"]} { set hold [worse $hold [lindex [dict get $end_hold "FF $key"] 0]] }
    }
    if {[dict size $units] > 1} { incr spread }
    set ranked [lsort -stride 2 -integer -decreasing -index 1 [lsort -stride 2 -index 0 $units]]
    dict set unit_of_cell $name [lindex $ranked 0]
    dict set cell_hold $name $hold
}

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

# Count cells, area and power by class, unit and stage
set counts {}
set areas {}
set powers {}
set setups {}
set class_ends {}
set unit_ends {}
set untimed {}
set per_end {}
dict for {name inst} $hold_cells {
    set class [dict get $class_of $name]
    set unit [dict get $unit_of_cell $name]
    set stage [dict get $stage_of $name]
    set size [area $inst]
    foreach group [list $class $unit all] {
        dict incr counts "$group $stage"
        dict incr counts "$group total"
        dict set areas $group [expr {[lookup $areas $group 0.0] + $size}]
        dict set powers $group [expr {[lookup $powers $group 0.0] + [dict get $power_of $name] * 1e6}]
        foreach period $periods {
            dict set setups "$group $period" [worse [lookup $setups "$group $period" INF] [dict get $cell_setup "$period $name"]]
        }
    }
    foreach key [dict get $cell_ends $name] {
        set end [dict get $end_records $key]
        if {[lindex $end 0] eq "unknown"} {
            dict set untimed $class $key 1
            continue
        }
        dict set class_ends $class $key 1
        dict set class_ends all $key 1
        dict set unit_ends [unit_of $end] $key 1
        foreach group [list $class all] {
            dict set per_end $group $key [expr {[dict exists $per_end $group $key] ? [dict get $per_end $group $key] + 1 : 1}]
        }
    }
}

# Find the worst hold of every class and unit
set worst {}
foreach table [list $class_ends $unit_ends] {
    dict for {group keys} $table {
        foreach key [dict keys $keys] {
            foreach corner {SS FF} {
                if {![dict exists $end_hold "$corner $key"]} continue
                lassign [dict get $end_hold "$corner $key"] slack mode
                if {![dict exists $worst "$group $corner"] || $slack < [lindex [dict get $worst "$group $corner"] 0]} {
                    dict set worst "$group $corner" [list $slack $mode $key]
                }
            }
        }
    }
}

# Count the cells per repaired endpoint
set per_end_stats {}
dict for {group table} $per_end {
    set counts_per_end [dict values $table]
    dict set per_end_stats $group [list [llength $counts_per_end] [tcl::mathop::+ {*}$counts_per_end] \
        [tcl::mathfunc::max {*}$counts_per_end]]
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
set hold_area [lookup $areas all 0.0]

# Format the table fields
proc slack_field {key} {
    if {![dict exists $::worst $key]} { return [format " %8s" -] }
    format " %+8.1f" [lindex [dict get $::worst $key] 0]
}

proc setup_field {slack} {
    if {[unchecked $slack]} { return [format " %10s" -] }
    format " %+10.1f" $slack
}

proc per_end_fields {group} {
    if {![dict exists $::per_end_stats $group]} { return [format " %6s %5s" - -] }
    lassign [dict get $::per_end_stats $group] ends sum most
    format " %6.2f %5d" [expr {double($sum) / $ends}] $most
}

proc group_title {group} {
    expr {[dict exists $::class_titles $group] ? [dict get $::class_titles $group] : $group}
}

# Build the class table
set lines {}
set header [format "%-20s %6s %9s %9s %9s %6s %5s %8s %8s" class cells "area um2" "power uW" endpoints \
    "c/end" max "hold SS" "hold FF"]
foreach period $periods { append header [format " %10s" "setup $period"] }
lappend lines $header
foreach group [concat $classes all] {
    set row [format "%-20s %6d %9.2f %9.2f %9d" [group_title $group] [lookup $counts "$group total" 0] \
        [lookup $areas $group 0.0] [lookup $powers $group 0.0] [dict size [lookup $class_ends $group {}]]]
    append row [per_end_fields $group] [slack_field "$group SS"] [slack_field "$group FF"]
    foreach period $periods { append row [setup_field [lookup $setups "$group $period" INF]] }
    lappend lines $row
}
lappend lines ""
lappend lines "cells: hold cells of the class; endpoints: registers, macro pins and output ports that they delay"
lappend lines "c/end, max: hold cells on the way to each endpoint, mean and largest over the endpoints of the class"
lappend lines "power: sum of total_w at TT on the workload from $power_file"
lappend lines "hold: worst slack in ps at the endpoints of the class, functional and shift modes,\
    one session for each mode, corner and period on $timing_layout with that corner's SPEF ($spef_pattern)"
lappend lines "setup: worst slack in ps at SS of the paths through a hold cell of the class,\
    functional mode at each grade's core period in ps, exact under [lindex $setup_bounds end] ps\
    and above it a lower bound without the clock reconvergence credit"
lappend lines ""

# Build the table of classes by stage
set header [format "%-20s" class]
foreach stage [concat $stages total] { append header [format " %7s" $stage] }
lappend lines $header
foreach group [concat $classes all] {
    set row [format "%-20s" [group_title $group]]
    foreach stage [concat $stages total] { append row [format " %7d" [lookup $counts "$group $stage" 0]] }
    lappend lines $row
}
lappend lines ""

# Build the setup distribution
# The bins are cumulative, and "none" counts cells on no path with a setup check.
set header [format "%-20s" "setup through cells"]
foreach period $periods {
    foreach bound $setup_bounds { append header [format " %9s" "<$bound@$period"] }
    append header [format " %9s %9s" ">=[lindex $setup_bounds end]@$period" "none@$period"]
}
lappend lines $header
foreach group [concat $classes all] {
    set row [format "%-20s" [group_title $group]]
    foreach period $periods {
        set bins {}
        dict for {name class} $class_of {
            if {$group ne "all" && $class ne $group} continue
            set slack [dict get $cell_setup "$period $name"]
            if {[unchecked $slack]} {
                dict incr bins none
                continue
            }
            foreach bound $setup_bounds {
                if {$slack < $bound} { dict incr bins $bound }
            }
            if {$slack >= [lindex $setup_bounds end]} { dict incr bins above }
        }
        foreach bin [concat $setup_bounds above none] { append row [format " %9d" [lookup $bins $bin 0]] }
    }
    lappend lines $row
}
lappend lines ""

# Build the unit table
set units [lsort -unique [dict values $unit_of_cell]]
set units [lsort -integer -decreasing -command {apply {{a b} {
    expr {[dict get $::counts "$a total"] - [dict get $::counts "$b total"]}
}}} [lsort $units]]
set header [format "%-24s" unit]
foreach stage [concat $stages total] { append header [format " %7s" $stage] }
append header [format " %9s %9s %8s" "area um2" endpoints "hold FF"]
foreach period $periods { append header [format " %10s" "setup $period"] }
lappend lines $header
foreach unit $units {
    set row [format "%-24s" $unit]
    foreach stage [concat $stages total] { append row [format " %7d" [lookup $counts "$unit $stage" 0]] }
    append row [format " %9.2f %9d" [dict get $areas $unit] [dict size [lookup $unit_ends $unit {}]]]
    append row [slack_field "$unit FF"]
    foreach period $periods { append row [setup_field [lookup $setups "$unit $period" INF]] }
    lappend lines $row
}
lappend lines "unit: the top-level instance that holds the endpoints of a cell, or the one that holds most of them;\
    $spread cells delay endpoints in more than one unit"
lappend lines "endpoints and hold FF: the endpoints in the unit that hold cells delay"
lappend lines ""

# List the worst endpoint of every class
foreach group [concat $classes all] {
    set line [format "  %-20s %5d endpoints" [group_title $group] [dict size [lookup $class_ends $group {}]]]
    foreach corner {SS FF} {
        if {[dict exists $worst "$group $corner"]} {
            lassign [dict get $worst "$group $corner"] slack mode name
            append line [format ", %s %+.1f ps %s at %s" $corner $slack $mode $name]
        } else {
            append line ", $corner no timed hold check"
        }
    }
    if {[dict exists $untimed $group]} { append line ", [dict size [dict get $untimed $group]] untimed" }
    lappend lines $line
}
lappend lines ""

# Break down the macro and port classes
set counts_shared [lmap {key count} $shared { string cat [group_title [lindex $key 0]] " " $count " on " [lindex $key 1] }]
lappend lines "cells of other classes that also delay a scan input: [expr {[llength $counts_shared] ? [join $counts_shared {, }] : "none"}]"
lappend lines "macro input cells by pin: [join [lmap {kind count} $macro_pins { string cat $kind " " $count }] {, }]"
foreach class {stream_in launch_in port} {
    set groups {}
    dict for {head stems} $port_chains {
        if {[dict get $chain_class $head] ne $class} continue
        foreach stem $stems { dict incr groups $stem [llength [dict get $chains $head]] }
    }
    set ranked [lsort -integer -decreasing -index 1 [lmap {stem count} $groups { list $stem $count }]]
    lappend lines "[group_title $class] cells by port: [join [lmap pair [lrange $ranked 0 9] { join $pair { } }] {, }]"
}
lappend lines ""

lappend lines [format "core %.1f um2, macros %.1f um2, cells %.1f um2 without fill, hold cells %.1f um2" \
    $core_area $macro_area $cell_area $hold_area]
lappend lines [format "utilization of the core: %.2f%% with the hold cells, %.2f%% without" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100 * ($cell_area + $macro_area - $hold_area) / $core_area}]]
lappend lines [format "cells in the core outside the macros: %.2f%% with the hold cells, %.2f%% without" \
    [expr {100 * $cell_area / ($core_area - $macro_area)}] \
    [expr {100 * ($cell_area - $hold_area) / ($core_area - $macro_area)}]]

# Write the summary
set channel [open $out/hold_cells.rpt w]
puts $channel "# Generated by scripts/hold_cells.tcl from $database"
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel
puts "hold_cells: wrote $out/hold_cells.rpt"

# Write one row for every hold cell
set channel [open $out/hold_cells.tsv w]
puts $channel "# Generated by scripts/hold_cells.tcl from $database"
puts $channel [join [concat {cell master stage class unit endpoints hold_ff_ps} \
    [lmap period $periods { string cat setup_ss_ $period _ps }]] \t]
foreach name [lsort -dictionary [dict keys $hold_cells]] {
    set hold [dict get $cell_hold $name]
    set row [list $name [[[dict get $hold_cells $name] getMaster] getName] [dict get $stage_of $name] \
        [dict get $class_of $name] [dict get $unit_of_cell $name] [llength [dict get $cell_ends $name]] \
        [expr {[unchecked $hold] ? "-" : [format %.1f $hold]}]]
    foreach period $periods {
        set slack [dict get $cell_setup "$period $name"]
        lappend row [expr {[unchecked $slack] ? "-" : [format %.1f $slack]}]
    }
    puts $channel [join $row \t]
}
close $channel
puts "hold_cells: wrote $out/hold_cells.tsv"
