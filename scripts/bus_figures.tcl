# Kunene-RTI bus figures

if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) [file normalize build] }
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7 }
source flow/settings.tcl

proc fail {message} {
    puts "bus_figures: FAIL $message"
    exit 1
}

# Pick the inputs
# The setup slack depends on the core period, which the functional
# constraints take from CORE_PERIOD_PS, so each grade needs a run of its own.
foreach name {BUS_DATABASE BUS_STAGE BUS_ACTIVITY BUS_OUT CORE_PERIOD_PS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set period $::env(CORE_PERIOD_PS)
puts "bus_figures: core_clk at $period ps"
set database $::env(BUS_DATABASE)
set stage $::env(BUS_STAGE)
set activity_file $::env(BUS_ACTIVITY)
if {$stage ni {place groute routed}} { fail "stage $stage is not place, groute or routed" }
set spefs {}
foreach corner {SS TT} {
    set name BUS_SPEF_$corner
    if {$stage eq "routed" && ![info exists ::env($name)]} { fail "$name is not set for the routed stage" }
    if {$stage ne "routed" && [info exists ::env($name)]} { fail "$name is set, but $stage uses estimates" }
    if {[info exists ::env($name)]} { dict set spefs $corner $::env($name) }
}
foreach path [concat [list $database $activity_file] [dict values $spefs]] {
    if {![file readable $path]} { fail "cannot read $path" }
}

# Read SS and TT
# The layout can hold cells of a flavour that the flow no longer picks, and
# the macros have a typical view only, which both corners read.
puts "bus_figures: SS and TT libraries"
define_corners SS TT
set releases {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib}
foreach corner {SS TT} {
    foreach flavour {RVT LVT SLVT} {
        dict for {group release} $releases {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# Read the layout
puts "bus_figures: $stage layout $database"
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

# Read the workload activity
# The file is Tcl that fills an array and then sets the activity of every
# pin it names. It runs in a safe interpreter whose pin queries find
# nothing, so only the array is kept.
puts "bus_figures: activity $activity_file"
set reader [interp create -safe]
$reader eval {
    namespace eval ::so {}
    proc get_pins {args} {}
    proc get_ports {args} {}
}
set channel [open $activity_file]
set script [read $channel]
close $channel
if {[catch {$reader eval $script} message]} { fail "cannot run $activity_file: $message" }
if {[catch {$reader eval {array get ::so::activity}} pairs] || ![llength $pairs]} {
    fail "$activity_file sets no ::so::activity"
}
array set activity $pairs
interp delete $reader
puts "bus_figures: [array size activity] activities"

# Time with the tree of the layout
# A placed layout has ideal clocks. The tree counts as built once the
# core_clk port drives buffers alone.
set clock_net [[$block findBTerm core_clk] getNet]
set clock_tree_built 1
foreach iterm [$clock_net getITerms] {
    set view [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
    if {$view eq "NULL" || !([$view is_buffer] || [$view is_inverter])} { set clock_tree_built 0 }
}
set ::clock_tree_built $clock_tree_built
read_sdc flow/$top.func.sdc
if {$clock_tree_built} { set_propagated_clock [all_clocks] }
set_cmd_units -time ps
puts "bus_figures: clocks [expr {$clock_tree_built ? "propagated" : "ideal"}]"

# Find the scenes
foreach corner {SS TT} {
    set scenes($corner) [sta::find_scene $corner]
    if {$scenes($corner) eq "NULL"} { fail "no $corner scene" }
}

# Get the parasitics
# The placement estimate prices every Steiner segment at the signal wire
# capacitance per micron, so its wire capacitance gives the Steiner length.
source $platform/setRC.tcl
switch $stage {
    place {
        estimate_parasitics -placement
        set wire_farads_per_um [expr {[est::wire_signal_capacitance $scenes(TT)] * 1e-6}]
        if {$wire_farads_per_um <= 0} { fail "no signal wire capacitance at TT" }
        set method "Steiner trees of the placement"
    }
    groute {
        # Route globally where the database holds no guides
        # Nothing is saved, as with the congestion estimate of the placement.
        set guided 0
        foreach net [$block getNets] {
            if {[llength [$net getGuides]]} {
                set guided 1
                break
            }
        }
        if {!$guided} {
            puts "bus_figures: no global routes in the database, routing globally"
            set_routing_layers -signal $min_routing_layer-$max_routing_layer
            global_route -allow_congestion
        }
        estimate_parasitics -global_routing
        set method "global routes"
    }
    routed {
        dict for {corner spef} $spefs {
            puts "bus_figures: $corner parasitics $spef"
            read_spef -corner $corner $spef
        }
        set method "routed wires"
    }
}

# Stop on SS parasitics that miss the layout
# Unused macro outputs and ports and the open outputs of the spare cells
# leave about 1,100 drivers without parasitics, and a SPEF of another layout
# leaves nearly all of them. Every
# bus net is also checked at both corners below.
if {$stage eq "routed"} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        fail "no parasitic annotation summary"
    }
    set nets [llength [$block getNets]]
    puts "bus_figures: $unannotated of $nets nets without SS parasitics"
    if {$unannotated > $nets / 10} { fail "the SS parasitics do not fit the layout" }
}
puts "bus_figures: lengths from $method"

# Sort the masters
set kinds {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set view [sta::find_liberty_cell [$master getName]]
        if {[$master isBlock]} {
            set kind macro
        } elseif {$view eq "NULL"} {
            set kind unknown
        } elseif {[$view is_buffer] || [$view is_inverter]} {
            set kind repeater
        } else {
            set kind logic
        }
        dict set kinds [$master getName] $kind
    }
}

# Look up the kind of a cell
proc kind {inst} { dict get $::kinds [[$inst getMaster] getName] }

# Find the input or output net of a cell
proc net_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        if {$direction eq "in" && [$iterm isInputSignal]} { return [$iterm getNet] }
        if {$direction eq "out" && [$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Follow a read bit to its sinks
# Buffers and inverters are passed, and every other cell input ends the
# search, as does an output port.
proc follow_sinks {net} {
    set nets {}
    set repeaters {}
    set ends {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $nets $net]} continue
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            switch [kind $inst] {
                unknown { fail "[$inst getName] has no timing view" }
                repeater {
                    set next [net_of $inst out]
                    dict set repeaters $inst 1
                    if {$next ne "NULL"} { lappend queue $next }
                }
                default { dict set ends $inst 1 }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { dict set ends $bterm 1 }
        }
    }
    list [dict keys $nets] [dict keys $repeaters] [dict keys $ends]
}

# Follow a write bit back to its source
proc follow_source {net} {
    set nets {}
    set repeaters {}
    while 1 {
        if {[dict exists $nets $net]} { fail "repeaters loop through [$net getName]" }
        dict set nets $net 1
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list [dict keys $nets] [dict keys $repeaters] [list $bterm]] }
            }
            fail "net [$net getName] has no driver"
        }
        switch [kind $driver] {
            unknown { fail "[$driver getName] has no timing view" }
            repeater {
                dict set repeaters $driver 1
                set net [net_of $driver in]
                if {$net eq "NULL"} { fail "repeater [$driver getName] has no input net" }
            }
            default { return [list [dict keys $nets] [dict keys $repeaters] [list $driver]] }
        }
    }
}

# Find the timer's net
proc timer_net {net} {
    set found [sta::find_net [$net getName]]
    if {$found eq "NULL"} { fail "the timer has no net [$net getName]" }
    return $found
}

# Measure the nets of a bus
# Routed and global lengths come from the router's report, which goes to a
# file, since its messages stop after a thousand nets. The report command is
# built in full before it is passed on, because OpenROAD runs the body of
# with_output_to_variable outside the procedure.
proc net_lengths {nets} {
    set lengths {}
    if {$::stage ne "place"} {
        set file [file rootname $::env(BUS_OUT)].wire_lengths.txt
        file delete $file
        lassign [dict get {groute {-global_route grt} routed {-detailed_route drt}} $::stage] option tool
        set command [list report_wire_length -net [lmap net $nets { $net getName }] $option -file $file]
        set result [with_output_to_variable report $command]
        if {![file readable $file]} { fail "no wire length report $file: $result" }
        set channel [open $file]
        set reported {}
        foreach line [split [read $channel] \n] {
            if {[regexp {^(\w+): (\S+) ([\d.]+) \d+} $line -> source name length] && $source eq $tool} {
                dict set reported $name $length
            }
        }
        close $channel
    }
    foreach net $nets {
        if {$::stage eq "place"} {
            set wire [timer_net $net]
            set length [expr {[$wire wire_capacitance $::scenes(TT) max] / $::wire_farads_per_um}]
        } elseif {[dict exists $reported [$net getName]]} {
            set length [dict get $reported [$net getName]]
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            set length 0.0
        } else {
            fail "no $::method length of [$net getName]"
        }
        dict set lengths $net $length
    }
    return $lengths
}

# Locate a cell or port
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Find a macro by master and instance name
proc find_macro {master name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp "(^|\[./\])$name\[./\]" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { fail "expected one $master under $name, found [llength $found]" }
    lindex $found 0
}

# Name the buses
# The hit banks share their write data, write address and read address nets,
# so each of these is one bus over both banks.
set buses {}
foreach name {tri_bank0 tri_bank1 ray_bank0 ray_bank1 ray_bank2 ray_bank3} {
    lappend buses [list ${name}_read out $sram_master u_$name {^rd_out\[}]
}
foreach name {hit_bank0 hit_bank1} {
    lappend buses [list ${name}_read out $regfile_master u_$name {^rdata_out\[}]
}
lappend buses [list hit_write_data in $regfile_master $hit_banks {^wdata_in\[}]
lappend buses [list hit_write_address in $regfile_master $hit_banks {^(waddr_in\[|wen_in$)}]
lappend buses [list hit_read_address in $regfile_master $hit_banks {^(raddr_in\[|ren_in$)}]

# Measure each bus
set supply_volts 0.7
set rows {}
foreach bus $buses {
    lassign $bus bus_name direction master names pattern
    set pins {}
    set unused 0
    set net_activity {}
    set repeaters {}
    set ends {}
    foreach name $names {
        set macro [find_macro $master $name]
        foreach iterm [$macro getITerms] {
            if {![regexp $pattern [[$iterm getMTerm] getName]]} continue
            set pin_name [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$direction eq "out"} {
                if {![$iterm isOutputSignal]} { fail "$name $pin_name is not an output" }
                if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                    incr unused
                    continue
                }
                lassign [follow_sinks $net] bit_nets bit_repeaters bit_ends
            } else {
                if {![$iterm isInputSignal]} { fail "$name $pin_name is not an input" }
                if {$net eq "NULL"} { fail "$name $pin_name is not connected" }
                lassign [follow_source $net] bit_nets bit_repeaters bit_ends
            }
            set pin [get_pins -quiet [$macro getName]/$pin_name]
            if {![llength $pin]} { fail "the timer has no pin [$macro getName]/$pin_name" }
            set key [string map {\\ {} / .} [get_full_name $pin]]
            if {![info exists activity($key)]} { fail "no activity for $key" }
            set transitions [lindex $activity($key) 0]
            if {![string is double -strict $transitions]} { fail "activity of $key is not a number" }
            lappend pins $pin
            foreach bit_net $bit_nets {
                if {![dict exists $net_activity $bit_net]} { dict set net_activity $bit_net $transitions }
            }
            foreach item $bit_repeaters { dict set repeaters $item 1 }
            foreach item $bit_ends { dict set ends $item 1 }
        }
    }
    if {![llength $pins]} { fail "$bus_name has no connected pins" }

    # Sum length, capacitance and power
    set length 0.0
    set farads 0.0
    set watts 0.0
    set lengths [net_lengths [dict keys $net_activity]]
    dict for {net transitions} $net_activity {
        set net_length [dict get $lengths $net]
        set wire [timer_net $net]
        set capacitance [$wire capacitance $scenes(TT) max]
        if {$stage eq "routed" && $net_length > 0} {
            foreach corner {SS TT} {
                if {[$wire wire_capacitance $scenes($corner) max] <= 0} {
                    fail "net [$net getName] has no $corner parasitics"
                }
            }
        }
        set length [expr {$length + $net_length}]
        set farads [expr {$farads + $capacitance}]
        set watts [expr {$watts + 0.5 * $capacitance * $supply_volts * $supply_volts * $transitions}]
    }

    # Find the worst setup slack at SS
    if {[catch {find_timing_paths -through $pins -path_delay max -scenes SS \
            -group_path_count 1 -endpoint_path_count 1} paths] || ![llength $paths]} {
        fail "no setup path through $bus_name"
    }
    set slack Inf
    foreach path $paths { set slack [expr {min($slack, [get_property $path slack])}] }

    # Locate the sinks or sources
    set x 0.0
    set y 0.0
    foreach item [dict keys $ends] {
        lassign [centre $item] item_x item_y
        set x [expr {$x + $item_x}]
        set y [expr {$y + $item_y}]
    }
    set count [dict size $ends]
    set row [list $bus_name [join $names ,] $direction [llength $pins] $unused \
        [dict size $net_activity] [dict size $repeaters] [format %.1f $length] \
        [format %.1f [expr {$farads * 1e15}]] [format %.3f [expr {$watts * 1e6}]] \
        [format %.1f $slack] $count [format %.1f [expr {$x / $count}]] [format %.1f [expr {$y / $count}]]]
    lappend rows $row
    puts "bus_figures: [join $row { }]"
}

# Write the table
set columns {bus macros direction bits unused nets repeaters length_um cap_tt_ff power_tt_uw
    slack_ss_ps ends end_x_um end_y_um}
file mkdir [file dirname $::env(BUS_OUT)]
set out [open $::env(BUS_OUT) w]
set parasitics [expr {$stage eq "routed" ? "SPEF SS [dict get $spefs SS] TT [dict get $spefs TT]" : $method}]
puts $out "# Generated by scripts/bus_figures.tcl: $stage, core_clk $period ps, $database, $parasitics, activity $activity_file"
puts $out "# Lengths from $method. Ends are the sinks of a read bus and the sources of a write bus."
puts $out [join $columns \t]
foreach row $rows { puts $out [join $row \t] }
close $out
puts "bus_figures: wrote $::env(BUS_OUT)"
