# Kunene-RTI clock trees

source flow/settings.tcl
source flow/port_buffers.tcl

# Read both corners
# The macros have one view, which serves both corners.
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $build/stitch/$top.odb
read_sdc flow/kunene_rti.func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
set_dont_use $dont_use_cells

# Price clock wires on M5
# The platform's clock estimate is 51 ohm/um, where M5 has about 19.
set_wire_rc -clock -layer M5

# Take the macro clock gates off the tree
# Every macro clock pin hangs behind a clock gate of its wrapper. Left on,
# the gates would be balanced against the registers as sinks; they are hung
# on the register tree once it stands. The nets from the gates to the macro
# pins stay as synthesized, so the netlist keeps the RTL's gates.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set loads [lmap load [$gated getITerms] {
        if {![[[$load getInst] getMaster] isBlock]} continue
        set load
    }]
    if {![llength $loads]} continue
    if {[llength $loads] != 1 || [llength [$gated getITerms]] != 2} {
        error "cts: [$inst getName] drives more than one macro clock pin"
    }
    set load [lindex $loads 0]
    dict lappend macro_gates [[$load getInst] getName] [list $inst [[$load getMTerm] getName]]
    $gated setSigType CLOCK
    [$inst findITerm CLK] disconnect
}

# Check that no macro clock pin is left on the tree
set gate_count 0
dict for {name gates} $macro_gates { incr gate_count [llength $gates] }
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not behind a clock gate"
        }
    }
}
puts "cts: [dict size $macro_gates] macros with $gate_count clock gates taken off the tree"
if {[dict size $macro_gates] != 8 || $gate_count != 10} { error "cts: expected 8 macros with 10 clock gates" }

# Build both trees
# Skew is bounded because the registers on port paths must stay within
# 30 ps of the mean arrival.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -no_inverters -max_skew 30
report_cts

# Find the leaf buffers of a clock
# A leaf buffer drives register clock pins. Only those whose input reaches
# the clock port through buffers alone count, so that no SRAM is hung
# behind a clock gate.
proc ungated_leaf_buffers {port} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            set input_net [[$inst findITerm A] getNet]
            if {[$output getNet] eq "NULL" || $input_net eq "NULL"} continue
            set drives_registers 0
            foreach load [[$output getNet] getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]] \
                        && [[$load getMTerm] getName] eq "CLK"} {
                    set drives_registers 1
                    break
                }
            }
            if {!$drives_registers} continue
            set net $input_net
            while {$net ne $root} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
                set net [[[$driver getInst] findITerm A] getNet]
            }
            if {$net eq $root} { lappend leaves $inst }
        }
    }
    return $leaves
}

# Measure a clock pin at one corner
# The arrival is the midpoint of the early and late rising edges, as for the
# mean register arrival.
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "cts: no rising core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

set db [ord::get_db]
set ::clock_tree_built 1

# Hang a group of port registers on a trunk of its own
# Nets and instances take different names, since a netlist cannot give one
# name to both.
# A trunk buffer in the middle of the group drives leaf buffers of
# consecutive registers, and trunk and leaves take the net and sizes that
# clock the latest register of the group earliest at FF. Every register must
# stay within the bound on port registers at both corners, less a margin.
# The group leads by about three times as much at SS as at FF, so the SS
# bound sets the FF lead, and fine steps of size bring it near the bound:
# with three trunk and two leaf sizes the stream input stage took 3.5 ps,
# and each picosecond of lead saves hold delay on every stream input.
# The candidate nets are those above the group's old leaves, which are
# removed once empty.
proc hang_port_trunk {name registers bound} {
    global block db
    set leaf_size 24
    set old_leaves {}
    foreach inst $registers {
        set net [[$inst findITerm CLK] getNet]
        dict set old_leaves [$net getName] $net
    }
    set trunk [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] ${name}_clock_trunk]
    set trunk_net [odb::dbNet_create $block ${name}_trunk_clock]
    $trunk_net setSigType CLOCK
    [$trunk findITerm Y] connect $trunk_net
    set registers [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
    }}} $registers]
    set leaves {}
    set sum_x 0
    set sum_y 0
    for {set first 0} {$first < [llength $registers]} {incr first $leaf_size} {
        set members [lrange $registers $first [expr {$first + $leaf_size - 1}]]
        set number [llength $leaves]
        set leaf [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] ${name}_clock_leaf_$number]
        set net [odb::dbNet_create $block ${name}_leaf_clock_$number]
        $net setSigType CLOCK
        [$leaf findITerm Y] connect $net
        [$leaf findITerm A] connect $trunk_net
        set x 0
        set y 0
        foreach inst $members {
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect $net
            lassign [$inst getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        $leaf setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $leaf setPlacementStatus PLACED
        incr sum_x $x
        incr sum_y $y
        lappend leaves $leaf
    }
    $trunk setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    $trunk setPlacementStatus PLACED

    # Collect the nets above the old leaves
    set candidates {}
    dict for {leaf_name net} $old_leaves {
        set driver [[$net getFirstOutput] getInst]
        set above [[$driver findITerm A] getNet]
        while {$above ne "NULL" && [$above getFirstOutput] ne "NULL"} {
            if {$above ni $candidates} { lappend candidates $above }
            set up [[$above getFirstOutput] getInst]
            if {![string match BUF* [[$up getMaster] getName]]} break
            set above [[$up findITerm A] getNet]
        }
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }

    # Try each net and size
    estimate_parasitics -placement
    set mean {}
    foreach corner {slow fast} { dict set mean $corner [mean_clock_arrival core_clk $corner] }
    set probes {}
    for {set index 0} {$index < [llength $registers]} {incr index 6} {
        lappend probes [sta::db_to_sta_pin [[lindex $registers $index] findITerm CLK]]
    }
    set best ""
    foreach candidate $candidates {
        [$trunk findITerm A] connect $candidate
        foreach leaf_size {4 5 6f 8 10 12} {
            set leaf_master BUFx${leaf_size}_ASAP7_75t_L
            foreach leaf $leaves { $leaf swapMaster [$db findMaster $leaf_master] }
            foreach trunk_size {4 5 6f 8 10 12 16f} {
                set size BUFx${trunk_size}_ASAP7_75t_L
                $trunk swapMaster [$db findMaster $size]
                estimate_parasitics -placement
                set fits 1
                foreach corner {slow fast} {
                    set offsets [lmap pin $probes { expr {[clock_pin_arrival $pin $corner] - [dict get $mean $corner]} }]
                    if {[tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]] > $bound} { set fits 0 }
                }
                if {!$fits} continue
                set lead [expr {-[tcl::mathfunc::max {*}$offsets]}]
                if {$best eq "" || $lead > $best_lead} {
                    set best $candidate
                    set best_size $size
                    set best_leaf $leaf_master
                    set best_lead $lead
                }
            }
        }
    }
    if {$best eq ""} { error "cts: no net keeps the $name registers within $bound ps of the mean" }
    [$trunk findITerm A] connect $best
    $trunk swapMaster [$db findMaster $best_size]
    foreach leaf $leaves { $leaf swapMaster [$db findMaster $best_leaf] }
    puts [format "cts: %s trunk on %s through %s, %d leaves of %s, latest register %.1f ps before the mean at FF" \
        $name [$best getName] $best_size [llength $leaves] $best_leaf $best_lead]
    return [concat [list [$trunk getName]] [lmap leaf $leaves { $leaf getName }]]
}

# Find the port registers
# The stream input stage takes its ports through its port buffers alone,
# and the two launch entries of the ray store through one multiplexer. The
# ports' minimum input delay of 0 counts from the mean register arrival, so
# a port register clocked after the mean needs delay on its input. Both
# groups lie far from the clock pin, at the west and south edges.
set stage {}
set launch {}
foreach inst [$block getInsts] {
    if {[regexp {^u_stream_pipe\.(tri|node)_in(_valid)?_q} [$inst getName]]} { lappend stage $inst }
    if {[regexp {^u_ray_store\.entry_q} [$inst getName]]} { lappend launch $inst }
}
if {[llength $stage] != 418} { error "cts: found [llength $stage] stream input stage registers, not 418" }
if {[llength $launch] != 476} { error "cts: found [llength $launch] launch entry registers, not 476" }

# Clock the port registers early
# The bound binds at SS, where a group leads by about three times its lead
# at FF.
set port_bound 24.0
set port_buffers [concat [hang_port_trunk stage $stage $port_bound] [hang_port_trunk launch $launch $port_bound]]

# Remove the clock buffers left without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        set removed 1
    }
}
estimate_parasitics -placement
set_dont_touch [get_cells $port_buffers]

# Place the macro clock gates beside their pins
# A macro clock pin loads 25 fF, as much as a whole leaf cluster, so its
# gate stands beside the pin, and a buffer behind the gate, where one is
# taken, between the two. The two gates of a register file stand in adjacent
# rows at the same distance from their pins, which lie 0.14 um apart.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc place_gate {entry} {
    global block dbu row_height gate_macro
    lassign $entry gate pin_name buffer offset
    set inst [$block findInst [dict get $gate_macro [$gate getName]]]
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    set box [$inst getBBox]
    set y [expr {$y + $offset * $row_height}]
    set cells [list $gate]
    if {$buffer ne ""} { set cells [list $buffer $gate] }
    set east [expr {abs($x - [$box xMax]) < abs($x - [$box xMin])}]
    set edge [expr {$east ? [$box xMax] + $dbu : [$box xMin] - $dbu}]
    foreach cell $cells {
        set width [[$cell getMaster] getWidth]
        if {$east} {
            $cell setLocation $edge $y
            set edge [expr {$edge + $width}]
        } else {
            set edge [expr {$edge - $width}]
            $cell setLocation $edge $y
        }
        $cell setPlacementStatus PLACED
    }
}

# Give a gate its size and its buffer
# A buffer behind the gate drives the macro pin on a net of its own; the
# gate's net then loads only the buffer.
proc size_gate {entry gate_master buffer_master} {
    global block db gate_macro
    lassign $entry gate pin_name buffer offset
    set macro [$block findInst [dict get $gate_macro [$gate getName]]]
    set pin [$macro findITerm $pin_name]
    set gated [[$gate findITerm GCLK] getNet]
    $gate swapMaster [$db findMaster $gate_master]
    if {$buffer_master eq "" && $buffer ne ""} {
        set net [[$buffer findITerm Y] getNet]
        $pin disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $pin connect $gated
        set buffer ""
    } elseif {$buffer_master ne "" && $buffer eq ""} {
        set stem "[$macro getName]_${pin_name}"
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] ${stem}_clock_buffer]
        set net [odb::dbNet_create $block ${stem}_clock]
        $net setSigType CLOCK
        $pin disconnect
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $net
        $pin connect $net
    } elseif {$buffer ne ""} {
        $buffer swapMaster [$db findMaster $buffer_master]
    }
    set entry [list $gate $pin_name $buffer $offset]
    place_gate $entry
    return $entry
}

set gate_macro {}
set gate_groups {}
dict for {name gates} $macro_gates {
    set entries {}
    set offset 0
    foreach gate [lsort -index 1 $gates] {
        lassign $gate inst pin_name
        dict set gate_macro [$inst getName] $name
        lappend entries [list $inst $pin_name "" $offset]
        incr offset -1
    }
    dict set gate_groups $name $entries
}

# Hang the macro clock gates above the leaves
# The lead of a macro's clock pin over the registers' mean arrival is hold
# margin at the macro's inputs, which need 50 ps of hold at every corner, and
# costs setup on the same inputs. Its aim is set at FF, where hold binds:
# 45 ps covers the hold less the clock-to-output and wire of the short
# register to macro paths. The routed leads came out up to 14 ps under
# these placement estimates, once 28.8 ps against the own check's floor of
# 35 ps, so the aim is 50 ps. At SS the lead is about twice that, and is held to
# 120 ps, because the macro inputs had 170 ps of setup slack at SS at a 40 ps
# lead. The lead counts the gate's own delay, 15 to 140 ps for the smallest
# gate, so a gate hangs well above the leaf nets. Each macro's gates are
# tried on the input nets of the leaf buffers near the macro and on the nets
# above each, in every size and buffer pair that keeps the pin's slew within
# limit, and keep the net and pair that bring the FF lead nearest the aim. A
# lead under the inner window costs hold at the macro inputs, while one over
# it costs setup, which the SS cap bounds, so a choice under the window is
# taken only where no net and pair reach the window or above it. The two
# gates of a register file always take one net and one pair, so that read and
# write pins stay together. The clock pin slew limit is 60 ps at the typical
# corner, and cell slews at SS run about 1.5 times those at TT, so pairs are
# held to 75 ps at SS. Each hookup loads the tree that the others hang on, so
# later passes try again only the macros whose lead has left the inner
# window.
set sram_lead_aim 50.0
set sram_lead_window {45.0 55.0}
set sram_lead_max_slow 120.0
set sram_max_slew 75.0
set gate_pairs {}
foreach gate_size {1 2 3 4 5} {
    lappend gate_pairs [list ICGx${gate_size}_ASAP7_75t_L ""]
}
foreach buffer_size {4 4f 5 6f 8 10 12 16f} {
    lappend gate_pairs [list ICGx1_ASAP7_75t_L BUFx${buffer_size}_ASAP7_75t_L]
}
set candidate_leaves 4
set candidate_levels 10
set leaves [ungated_leaf_buffers core_clk]

# Sample the register clock pins
# A hookup on a trunk net delays the registers below it, so each trial
# measures the mean arrival again, on every 25th register, offset to the
# full mean of the pass.
set sample {}
set count 0
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {![string match SDFH* [get_property [$pin instance] ref_name]]} continue
    if {[incr count] % 25 == 0} { lappend sample $pin }
}
proc sample_mean {pins corner} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_pin_arrival $pin $corner]}] }
    expr {$sum / [llength $pins]}
}

# Measure a macro's pins
# The lead is the mean over the macro's clock pins.
proc macro_pins {name} {
    global block gate_groups
    set inst [$block findInst $name]
    lmap entry [dict get $gate_groups $name] {
        sta::db_to_sta_pin [$inst findITerm [lindex $entry 1]]
    }
}
proc pin_lead {pins corner reference} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + $reference - [clock_pin_arrival $pin $corner]}] }
    expr {$sum / [llength $pins]}
}

# Find the candidate nets of a macro
proc candidate_nets {name} {
    global block leaves candidate_leaves candidate_levels gate_groups
    lassign [[lindex [lindex [dict get $gate_groups $name] 0] 0] getLocation] x y
    set ranked [lsort -integer -index 0 [lmap leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf
    }]]
    set candidates {}
    foreach pair [lrange $ranked 0 [expr {$candidate_leaves - 1}]] {
        set net [[[lindex $pair 1] findITerm A] getNet]
        for {set level 0} {$level < $candidate_levels && $net ne "NULL"} {incr level} {
            if {$net ni $candidates} { lappend candidates $net }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    return $candidates
}

# Start every gate unbuffered on its nearest leaf net
dict for {name entries} $gate_groups {
    set entries [lmap entry $entries { size_gate $entry ICGx1_ASAP7_75t_L "" }]
    dict set gate_groups $name $entries
    set net [lindex [candidate_nets $name] 0]
    foreach entry $entries { [[lindex $entry 0] findITerm CLK] connect $net }
}

set pending [dict keys $gate_groups]
set hookup_lead {}
for {set pass 1} {$pass <= 4 && [llength $pending]} {incr pass} {
    estimate_parasitics -placement
    set offset {}
    foreach corner {slow fast} {
        dict set offset $corner [expr {[mean_clock_arrival core_clk $corner] - [sample_mean $sample $corner]}]
    }
    foreach name $pending {
        set pins [macro_pins $name]
        set candidates [candidate_nets $name]

        # Keep the pairs that hold the slew on the nearest net
        set entries [dict get $gate_groups $name]
        foreach entry $entries { [[lindex $entry 0] findITerm CLK] connect [lindex $candidates 0] }
        set pairs {}
        foreach pair $gate_pairs {
            set entries [lmap entry $entries { size_gate $entry {*}$pair }]
            estimate_parasitics -placement
            set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]]
            if {$slew <= $sram_max_slew} { lappend pairs $pair }
        }
        if {![llength $pairs]} { error "cts: no gate and buffer pair holds the clock slew at $name" }

        set best ""
        foreach net $candidates {
            foreach entry $entries { [[lindex $entry 0] findITerm CLK] connect $net }
            foreach pair $pairs {
                set entries [lmap entry $entries { size_gate $entry {*}$pair }]
                estimate_parasitics -placement
                set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]]
                if {$slew > $sram_max_slew} continue
                set lead {}
                foreach corner {slow fast} {
                    dict set lead $corner [pin_lead $pins $corner \
                        [expr {[sample_mean $sample $corner] + [dict get $offset $corner]}]]
                }
                if {[dict get $lead slow] > $sram_lead_max_slow} continue
                set miss [expr {abs([dict get $lead fast] - $sram_lead_aim)}]
                if {[dict get $lead fast] < [lindex $sram_lead_window 0]} {
                    set miss [expr {$miss + 1000.0}]
                }
                if {$best eq "" || $miss < $best_miss} {
                    set best $net
                    set best_pair $pair
                    set best_lead $lead
                    set best_miss $miss
                    set best_slew $slew
                }
            }
        }
        if {$best eq ""} { error "cts: no net and pair for $name within the slew and SS lead limits" }
        foreach entry $entries { [[lindex $entry 0] findITerm CLK] connect $best }
        set entries [lmap entry $entries { size_gate $entry {*}$best_pair }]
        dict set gate_groups $name $entries
        dict set hookup_lead $name [dict get $best_lead fast]
        puts [format "cts: pass %d hangs %s on %s through %s%s, lead %.1f ps at FF, %.1f ps at SS, slew %.1f ps at SS" \
            $pass $name [$best getName] [lindex $best_pair 0] \
            [expr {[lindex $best_pair 1] eq "" ? "" : " and [lindex $best_pair 1]"}] \
            [dict get $best_lead fast] [dict get $best_lead slow] $best_slew]
    }

    # Find the macros that the later hookups moved out of the inner window
    # A macro whose best choice already lay outside the window is tried
    # again only if its lead has moved since.
    estimate_parasitics -placement
    set mean [mean_clock_arrival core_clk fast]
    set pending {}
    dict for {name entries} $gate_groups {
        set lead [pin_lead [macro_pins $name] fast $mean]
        if {$lead >= [lindex $sram_lead_window 0] && $lead <= [lindex $sram_lead_window 1]} continue
        if {abs($lead - [dict get $hookup_lead $name]) > 2.0} { lappend pending $name }
    }
    puts "cts: after pass $pass, [llength $pending] macros outside the inner window at FF"
}
estimate_parasitics -placement
set macro_clock_cells {}
dict for {name entries} $gate_groups {
    foreach entry $entries {
        lassign $entry gate pin_name buffer
        lappend macro_clock_cells [$gate getName]
        if {$buffer ne ""} { lappend macro_clock_cells [$buffer getName] }
    }
}
set_dont_touch [get_cells $macro_clock_cells]


# Read the chains as stitched
set chain_members {}
set channel [open $build/stitch/chain_order.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend chain_members $chain $name
}
close $channel

# Order a chain's units by leaf buffer
# A hop between two flops on one leaf net sees almost no skew, so each chain
# takes its flops leaf by leaf. The leaves follow a serpentine of columns
# across the chain's stripe, an even number of them, so that the chain still
# starts and ends at its north end beside its ports. Inside a leaf, each
# next unit is the nearest one left.
proc order_by_leaf {units column_width} {
    set leaves {}
    foreach unit $units { dict lappend leaves [lindex $unit 3] $unit }
    set centres {}
    dict for {leaf members} $leaves {
        set x 0.0
        set y 0.0
        foreach unit $members {
            set x [expr {$x + [lindex $unit 0]}]
            set y [expr {$y + [lindex $unit 1]}]
        }
        set count [llength $members]
        lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $leaf]
    }
    set xs [lmap centre $centres { lindex $centre 0 }]
    set left [tcl::mathfunc::min {*}$xs]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - $left, $column_width)}]
    set columns [expr {max(2, 2 * round($span / $column_width / 2))}]
    set step [expr {$span / $columns}]
    set buckets {}
    foreach centre $centres {
        set column [expr {min($columns - 1, int(([lindex $centre 0] - $left) / $step))}]
        dict lappend buckets $column $centre
    }
    set order {}
    set here {}
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $buckets $column]} continue
        set sorted [lsort -real -index 1 [dict get $buckets $column]]
        if {$column % 2 == 0} { set sorted [lreverse $sorted] }
        foreach centre $sorted {
            set left_over [dict get $leaves [lindex $centre 2]]
            if {![llength $here]} { set here [lrange [lindex $left_over 0] 0 1] }
            while {[llength $left_over]} {
                set best 0
                set best_distance Inf
                for {set index 0} {$index < [llength $left_over]} {incr index} {
                    set unit [lindex $left_over $index]
                    set distance [expr {abs([lindex $unit 0] - [lindex $here 0]) \
                        + abs([lindex $unit 1] - [lindex $here 1])}]
                    if {$distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                }
                set unit [lindex $left_over $best]
                set left_over [lreplace $left_over $best $best]
                lappend order {*}[lindex $unit 2]
                set here [lrange $unit 0 1]
            }
        }
    }
    return $order
}

# Stitch each chain again in leaf order
# A chain keeps its flops, so its length and its output's polarity stay. A
# synchronizer's second stage still follows its first. The output driver
# moves beside the new last flop.
set leaf_column_width 8.0
set hops_before 0
set hops_after 0
set order_file [open $build/cts/chain_order.tsv w]
puts $order_file "chain\tposition\tinstance"
dict for {chain names} [lsort -stride 2 -integer -index 0 $chain_members] {
    set units {}
    set paired 0
    for {set index 0} {$index < [llength $names]} {incr index} {
        set name [lindex $names $index]
        set inst [$block findInst $name]
        set members [list $name]
        if {[regexp {_sync[./]meta} $name]} {
            incr index
            lappend members [lindex $names $index]
        }
        lassign [$inst getLocation] x y
        lappend units [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members \
            [[[$inst findITerm CLK] getNet] getName]]
    }
    set previous ""
    foreach name $names {
        set leaf [[[[$block findInst $name] findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr hops_before }
        set previous $leaf
    }
    set order [order_by_leaf $units $leaf_column_width]
    if {[lsort $order] ne [lsort $names]} { error "cts: chain $chain lost flops in its new order" }

    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set position 0
    set previous ""
    foreach name $order {
        set inst [$block findInst $name]
        set iterm [$inst findITerm SI]
        $iterm disconnect
        $iterm connect $net
        set net [[$inst findITerm QN] getNet]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr hops_after }
        set previous $leaf
        puts $order_file "$chain\t$position\t$name"
        incr position
    }
    set driver [$block findInst scan_out_driver_$chain]
    if {$driver eq "NULL"} { error "cts: chain $chain has no output driver" }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
    $driver setLocation {*}[$inst getLocation]
    $driver setPlacementStatus PLACED
}
close $order_file
puts "cts: scan hops between leaf nets, $hops_before as stitched, $hops_after in leaf order"

# Read the constraints again on the built tree
# Port delays now count from the mean register arrival.
read_sdc flow/kunene_rti.func.sdc
set_propagated_clock [all_clocks]

# Free the scan enable
# The functional constraints hold scan_en low, which hides the shift paths.
# Freed here, those paths get hold repair at the same uncertainty that the
# shift mode gives them.
unset_case_analysis [get_ports scan_en]

# Time the hold of the scan enable
# In shift the tester may move scan_en right at the clock edge, as the shift
# constraints allow, so its paths get hold repair here too.
set_input_delay -min 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]

estimate_parasitics -placement

# Measure the tree at both corners
foreach corner {slow fast} {
    set mean [mean_clock_arrival core_clk $corner]
    puts [format "cts: core_clk insertion at %s %.1f ps" $corner $mean]
    dict for {name entries} $gate_groups {
        foreach pin [macro_pins $name] {
            puts [format "cts: %s at %s leads the registers by %.1f ps" [get_full_name $pin] $corner \
                [expr {$mean - [clock_pin_arrival $pin $corner]}]]
        }
    }
}
report_clock_skew

# Repair slew, load and setup
# Setup repair took the port buffer off core_id[5] and drove two gates from
# the port, so bare inputs are buffered again after it. Repair also moves
# cells off sagging rails, which once took a stream stage register out of
# its strip, so the stages hold still until they are legalized.
set_stream_stage_status FIRM
repair_design
repair_timing -setup
buffer_bare_inputs

# Leave hold to the routed stages
# On placement estimates the stream inputs read 10 to 20 ps short of hold
# that the extracted layout meets, so repair here put a delay cell on most
# of them for nothing. Global routes come close enough to extraction.

# Legalize around the stream stages
detailed_placement
set_stream_stage_status PLACED
check_placement

# Report timing at both corners
estimate_parasitics -placement
set reports $build/cts
file mkdir $reports
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        puts [format "cts: %s %s wns %.1f ps tns %.1f ps" $corner [dict get {max setup min hold} $side] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    report_checks -path_delay max -scenes $corner -group_path_count 5 > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew > $reports/skew.rpt
report_design_area

write_db $build/cts/$top.odb
write_def $build/cts/$top.def
