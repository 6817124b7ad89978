# Kunene-RTI scan chains

set previous place
source flow/load.tcl

# Chains 0 to 6 shift on core_clk and chain 7 on s_axi_aclk
set db [ord::get_db]
set core_chains 7
set fabric_chain 7
set column_width 4.0

# Collect the scan flops
# Spare flops stay off the chains, with their inputs tied.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        dict set flops [$inst getName] $inst
    }
}

# Sort them by clock
set clock_of {}
foreach clock {core_clk s_axi_aclk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {![dict exists $flops $name]} continue
        if {[dict exists $clock_of $name]} {
            error "scan_stitch: $name is clocked by both clocks"
        }
        dict set clock_of $name $clock
    }
}
dict for {name inst} $flops {
    if {![dict exists $clock_of $name]} { error "scan_stitch: $name has no clock" }
}

# Pair each synchronizer's stages
# Every two-flop synchronizer is an instance whose name ends in _sync, with
# the stages meta and q. The second stage follows the first in its chain, so
# that in shift the first stage still feeds that flop alone and no chain ends
# on it.
set second_stage {}
dict for {name inst} $flops {
    if {![regexp {^(.*_sync[./])meta} $name -> prefix]} continue
    set partners {}
    foreach other [dict keys $flops] {
        if {$other ne $name && [string equal -length [string length $prefix] $prefix $other]} {
            lappend partners $other
        }
    }
    if {[llength $partners] != 1} {
        error "scan_stitch: $name has [llength $partners] second stages"
    }
    set partner [lindex $partners 0]
    if {[dict get $clock_of $partner] ne [dict get $clock_of $name]} {
        error "scan_stitch: $name and $partner are on different clocks"
    }
    dict set second_stage $name $partner
}
puts "scan_stitch: [dict size $second_stage] synchronizers kept in stage order"

# Make units of one flop or one synchronizer
set units {core_clk {} s_axi_aclk {}}
set paired [dict values $second_stage]
dict for {name inst} $flops {
    if {$name in $paired} continue
    lassign [$inst getLocation] x y
    set members [list $name]
    if {[dict exists $second_stage $name]} { lappend members [dict get $second_stage $name] }
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    dict lappend units [dict get $clock_of $name] \
        [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members $clock_net]
}

# Order units in a serpentine
# Columns run alternately south and north and their count is even, so each
# chain starts and ends at its north end, near the scan ports.
proc serpentine {units column_width} {
    set xs [lmap unit $units { lindex $unit 0 }]
    set left [tcl::mathfunc::min {*}$xs]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - $left, $column_width)}]
    set columns [expr {max(2, 2 * round($span / $column_width / 2))}]
    set step [expr {$span / $columns}]
    set buckets {}
    foreach unit $units {
        set column [expr {min($columns - 1, int(([lindex $unit 0] - $left) / $step))}]
        dict lappend buckets $column $unit
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $buckets $column]} continue
        set sorted [lsort -real -index 1 [dict get $buckets $column]]
        if {$column % 2 == 0} { set sorted [lreverse $sorted] }
        foreach unit $sorted { lappend order {*}[lindex $unit 2] }
    }
    return $order
}

# Order a stripe by clock gate
# Flops behind one clock gate share a subtree, and a link between subtrees
# meets their skew, which costs hold buffers in shift. Each gated group is
# therefore taken whole, in its own serpentine.
proc order_stripe {units column_width} {
    set groups {}
    foreach unit $units { dict lappend groups [lindex $unit 3] $unit }
    set order {}
    foreach clock_net [lsort [dict keys $groups]] {
        lappend order {*}[serpentine [dict get $groups $clock_net] $column_width]
    }
    return $order
}

# Find the middle of a port
proc port_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# Cut the core flops into stripes of equal count
# Stripes go to the core chains from west to east in the order of their scan
# ports, so each chain starts and ends below its own pins.
set core_units [lsort -real -index 0 [dict get $units core_clk]]
set core_count 0
foreach unit $core_units { incr core_count [llength [lindex $unit 2]] }
set stripes {}
set stripe 0
set taken 0
foreach unit $core_units {
    dict lappend stripes $stripe $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= ($stripe + 1) * $core_count / double($core_chains)} { incr stripe }
}
set chain_ids {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chain_ids [list $chain [expr {[port_x scan_in\[$chain\]] + [port_x scan_out\[$chain\]]}]]
}
set chain_ids [lmap pair [lsort -integer -index 1 $chain_ids] { lindex $pair 0 }]

set chains {}
for {set stripe 0} {$stripe < $core_chains} {incr stripe} {
    dict set chains [lindex $chain_ids $stripe] \
        [list core_clk [order_stripe [dict get $stripes $stripe] $column_width]]
}
dict set chains $fabric_chain \
    [list s_axi_aclk [order_stripe [dict get $units s_axi_aclk] $column_width]]

# Find or make a port's net
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Release what drove the scan inputs
# The tie net was kept from repair until now.
set stale_nets {}
dict for {name inst} $flops {
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL" && [$net getName] ni $stale_nets} {
        lappend stale_nets [$net getName]
        $net setDoNotTouch 0
    }
}

# Wire the chains
# The scan flop has only QN, so each link inverts. A chain of odd length gets
# an inverter at its output port and an even one a buffer, and every chain
# then shifts its input out unchanged.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
set stale_cells {}
file mkdir $build/stitch
set report [open $build/stitch/chains.tsv w]
puts $report "chain\tclock\tflops\tscan_in\tscan_out"
set order_file [open $build/stitch/chain_order.tsv w]
puts $order_file "chain\tposition\tinstance"
dict for {chain entry} [lsort -stride 2 -integer -index 0 $chains] {
    lassign $entry clock order
    set net [port_net scan_in\[$chain\]]
    set position 0
    foreach name $order {
        set inst [dict get $flops $name]
        set iterm [$inst findITerm SI]
        $iterm disconnect
        $iterm connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_link_${chain}_$position]
            $output connect $net
        }
        puts $order_file "$chain\t$position\t$name"
        incr position
    }

    # Drive the output port from the last flop
    set out_net [port_net scan_out\[$chain\]]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend stale_cells [[$iterm getInst] getName]
            $iterm disconnect
        }
    }
    set master [expr {[llength $order] % 2 ? $inverter_master : $buffer_master}]
    set driver [odb::dbInst_create $block $master scan_out_driver_$chain]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $out_net
    $driver setLocation {*}[$inst getLocation]
    $driver setPlacementStatus PLACED
    puts $report "$chain\t$clock\t[llength $order]\tscan_in\[$chain\]\tscan_out\[$chain\]"
    puts "scan_stitch: chain $chain on $clock, [llength $order] flops"
}
close $report
close $order_file

# Remove the tie cells and buffers left without loads
# Placement may have buffered the tie net, so the whole tree behind the old
# scan inputs goes.
foreach name $stale_nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend stale_cells [[$iterm getInst] getName] }
    }
}
set removed 0
while {[llength $stale_cells]} {
    set inst [$block findInst [lindex $stale_cells 0]]
    set stale_cells [lrange $stale_cells 1 end]
    if {$inst eq "NULL"} continue
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
        } else {
            lappend inputs $net
        }
    }
    if {$used} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch 0
            odb::dbNet_destroy $net
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend stale_cells [[$iterm getInst] getName] }
        }
    }
}
puts "scan_stitch: $removed tie cells and buffers removed"

# Legalize the port drivers
detailed_placement
check_placement

save_stage stitch
