# Kunene-RTI release 1.2 metal fix

source flow/settings.tcl
source flow/extract.tcl
set_thread_count $::env(LAYOUT_THREADS)

# Read both corners
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $build/finish/$top.odb
set ::clock_tree_built 1
read_sdc flow/kunene_rti.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $build/r12/finish
file mkdir $out

# Remember every cell's master, place and orientation
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Find a register by its RTL name
proc register {name} {
    set found {}
    set pattern [string map {\[ \\[ \] \\] * \\* ? \\?} $name]
    foreach inst $::all_insts {
        set inst_name [string map {\\ {}} [$inst getName]]
        if {[string match "$pattern\$_*" $inst_name]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco: [llength $found] registers match $name" }
    return [lindex $found 0]
}
set all_insts [$block getInsts]

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the terms of the flag
# Each register's QN is 1 while its stage holds no test, and each lane's
# clock-gate enable is 1 while the lane holds one.
set idle_terms {}
foreach name {
    u_dispatcher.busy[0] u_dispatcher.busy[1]
    u_recip_unit.hold_valid[0] u_recip_unit.hold_valid[1]
    u_recip_unit.valid_pipe[0] u_recip_unit.valid_pipe[1] u_recip_unit.valid_pipe[2]
    u_recip_unit.valid_pipe[3] u_recip_unit.valid_pipe[4] u_recip_unit.valid_pipe[5]
    u_recip_unit.valid_pipe[6] u_recip_unit.upd_valid
    u_hit_update.req_valid u_hit_update.cmp_valid
    u_axi_regs.u_dispatch_enable_sync.q
} {
    set inst [register $name]
    lappend idle_terms [list $name [pin_net $inst QN] [center $inst]]
}
set lane_enables {}
foreach inst $all_insts {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *lane*.u_clock_gate.u_icg [$inst getName]]} {
        lappend lane_enables [list [$inst getName] [pin_net $inst ENA] [center $inst]]
    }
}
if {[llength $lane_enables] != 2} { error "eco: [llength $lane_enables] lane clock gates found" }
puts "eco: [llength $idle_terms] stage registers and [llength $lane_enables] lane clock gates"

# Collect the spare cells
# Each cluster is named spare_NN, and each of its cells spare_NN_KIND_I.
set spares {}
foreach inst $all_insts {
    if {[regexp {^(spare_\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind] && $kind ne "tie"} {
        dict set spares [$inst getName] [list $inst $cluster $kind [center $inst]]
    }
}
puts "eco: [dict size $spares] spare cells"
set used {}

# Take the nearest free spare of some kinds
proc take_spare {kinds point role} {
    global spares used
    set best ""
    foreach {name entry} $spares {
        lassign $entry inst cluster kind place
        if {$kind ni $kinds || [dict exists $used $name]} continue
        set distance [expr {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no free spare of kind $kinds for $role" }
    dict set used $best $role
    return [lindex [dict get $spares $best] 0]
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Connect one spare pin
# The pin leaves its tie net, so that the tie keeps only the inputs that stay
# constant.
# Spare gates and tie nets are kept from repair, which also bars edits, so
# the mark is lifted for the edit and set again after it.
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    dict set ::touched [$net getName] $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    dict set ::touched $name $net
    return $net
}
set touched {}

# Drive a new net from a spare gate
# Kinds: nand (NAND2, or OAI22 with an input of each pair left tied low),
# nor (NOR2), inv (INV, or NOR2 with one input left tied low, or OAI22 with
# A1 and B1 joined and the others left tied low), buf (BUF, or
# XOR2 with one input left tied low, or AO22 with both A inputs joined and
# the B inputs left tied low), and (AO22 with the B inputs left tied low) and
# or (AO22 with each pair joined).
proc gate {function inputs name point} {
    set net [new_net $name]
    switch $function {
        nand {
            set inst [take_spare {nand2 oai22} $point $name]
            if {[string match *_nand2_* [$inst getName]]} {
                attach $inst A [lindex $inputs 0]
                attach $inst B [lindex $inputs 1]
            } else {
                attach $inst A1 [lindex $inputs 0]
                attach $inst B1 [lindex $inputs 1]
            }
        }
        nor {
            set inst [take_spare {nor2} $point $name]
            attach $inst A [lindex $inputs 0]
            attach $inst B [lindex $inputs 1]
        }
        inv {
            set inst [take_spare {inv nor2 oai22} $point $name]
            if {[string match *_oai22_* [$inst getName]]} {
                attach $inst A1 [lindex $inputs 0]
                attach $inst B1 [lindex $inputs 0]
            } else {
                attach $inst A [lindex $inputs 0]
            }
        }
        buf {
            set inst [take_spare {buf xor2 ao22} $point $name]
            if {[string match *_ao22_* [$inst getName]]} {
                attach $inst A1 [lindex $inputs 0]
                attach $inst A2 [lindex $inputs 0]
            } else {
                attach $inst A [lindex $inputs 0]
            }
        }
        and {
            set inst [take_spare {ao22} $point $name]
            attach $inst A1 [lindex $inputs 0]
            attach $inst A2 [lindex $inputs 1]
        }
        or {
            set inst [take_spare {ao22} $point $name]
            attach $inst A1 [lindex $inputs 0]
            attach $inst A2 [lindex $inputs 0]
            attach $inst B1 [lindex $inputs 1]
            attach $inst B2 [lindex $inputs 1]
        }
        default { error "eco: unknown gate $function" }
    }
    attach $inst Y $net
    return $net
}

# Join terms into one AND
# Pairs of 1-when-idle signals go through NAND, pairs of 1-when-busy signals
# through NOR, and an odd one through an inverter, level by level. Each
# signal is paired with its nearest neighbour, and each gate is the free
# spare nearest to its inputs. The result is 1 when every term is idle.
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc and_tree {signals name} {
    set level 0
    set polarity idle
    while {[llength $signals] > 1 || $polarity ne "idle"} {
        set function [expr {$polarity eq "idle" ? "nand" : "nor"}]
        set next {}
        set index 0
        set signals [lsort -integer -index {1 0} $signals]
        while {[llength $signals] > 0} {
            lassign [lindex $signals 0] net point
            set signals [lrange $signals 1 end]
            if {[llength $signals] == 0} {
                lappend next [list [gate inv [list $net] ${name}_${level}_$index $point] $point]
            } else {
                set nearest 0
                for {set other 1} {$other < [llength $signals]} {incr other} {
                    if {[distance [lindex $signals $other 1] $point] < [distance [lindex $signals $nearest 1] $point]} {
                        set nearest $other
                    }
                }
                lassign [lindex $signals $nearest] other_net other_point
                set signals [lreplace $signals $nearest $nearest]
                set place [mean_point [list $point $other_point]]
                lappend next [list [gate $function [list $net $other_net] ${name}_${level}_$index $place] $place]
            }
            incr index
        }
        set signals $next
        set polarity [expr {$polarity eq "idle" ? "busy" : "idle"}]
        incr level
    }
    return [lindex $signals 0]
}

# Build the core-domain condition
# The lanes' enables are 1 while busy, so they join through a NOR first.
set lane_points [lmap entry $lane_enables { lindex $entry 2 }]
set lanes_place [mean_point $lane_points]
set lanes_idle [gate nor [lmap entry $lane_enables { lindex $entry 1 }] status_lanes_idle $lanes_place]
set signals [list [list $lanes_idle $lanes_place]]
foreach term $idle_terms { lappend signals [list [lindex $term 1] [lindex $term 2]] }
lassign [and_tree $signals status_idle] idle_net idle_place
puts "eco: condition on [$idle_net getName]"

# Register the condition near the dispatcher
set dispatcher_place [mean_point [list [lindex $idle_terms 0 2] [lindex $idle_terms 1 2] [lindex $idle_terms end 2]]]
set state_flop [take_spare {flop} $dispatcher_place status_idle_state]
attach $state_flop D $idle_net
set state_n [new_net status_idle_state_n]
attach $state_flop QN $state_n
set state [gate inv [list $state_n] status_idle_state [center $state_flop]]

# Find the read decode by its function
# The read data path already decodes the STATUS address and, inverted, the
# ID address. A script evaluates each net of the read data cone over the
# read address and read_pending registers, and names the decodes.
set read_word {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend read_word [register "u_axi_regs.read_word\[$bit\]"]
}
set read_pending [register u_axi_regs.read_pending]
set read_data {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend read_data [register "u_axi_regs.rdata_q\[$bit\]"]
}
write_verilog $out/decode_search.v
set variables [list rpn=[[pin_net $read_pending QN] getName]]
for {set bit 0} {$bit < 10} {incr bit} {
    lappend variables q$bit=[[pin_net [lindex $read_word $bit] QN] getName]
}
set roots [lmap inst $read_data { string cat [$inst getName] /D }]
set liberty [lsearch -all -inline -not [lsearch -all -inline $slow_libs *.lib.gz] *fakeram*]
set decodes [exec python3 eco/find_decode.py --netlist $out/decode_search.v --liberty {*}$liberty \
    --roots {*}$roots --vars {*}$variables 2>@ stderr]
set status_decode ""
set id_decode_n ""
foreach line [split $decodes \n] {
    lassign [split $line \t] net cell function
    if {$function eq "1 when q0=1 q1=0 q2=1 q3=1 q4=1 q5=1 q6=1 q7=1 q8=1 q9=1"} { set status_decode $net }
    if {$function eq "0 when q0=1 q1=1 q2=1 q3=1 q4=1 q5=1 q6=1 q7=1 q8=1 q9=1"} { set id_decode_n $net }
}
if {$status_decode eq "" || $id_decode_n eq ""} { error "eco: read decodes not found:\n$decodes" }
puts "eco: STATUS address decode on $status_decode, ID address decode (inverted) on $id_decode_n"
set status_decode [$block findNet $status_decode]
set id_decode_n [$block findNet $id_decode_n]

# Synchronize the flag to the fabric clock
# Two spare flops near the read data registers move from their core_clk leaf
# to the leaf that clocks rdata_q[1].
set status_bit [lindex $read_data 1]
set id_bit [lindex $read_data 0]
set fabric_leaf [pin_net $status_bit CLK]
set fabric_place [center $status_bit]
foreach stage {meta seen} {
    set flop [take_spare {flop} $fabric_place status_idle_$stage]
    set moved_clock [[$flop findITerm CLK] getNet]
    attach $flop CLK $fabric_leaf
    dict set touched [$moved_clock getName] $moved_clock
    set ${stage}_flop $flop
    puts "eco: [$flop getName] moves from [$moved_clock getName] to [$fabric_leaf getName]"
}
attach $meta_flop D $state
set meta_n [new_net status_idle_meta_n]
attach $meta_flop QN $meta_n
set meta [gate inv [list $meta_n] status_idle_meta [center $meta_flop]]
attach $seen_flop D $meta
set seen_n [new_net status_idle_seen_n]
attach $seen_flop QN $seen_n

# Load STATUS[1] and ID[0]
# Each read data bit takes its old next state OR the new term, since the old
# one is 0 wherever the new one is 1.
set read_pending_n [pin_net $read_pending QN]
set status_load [gate nor [list $seen_n $read_pending_n] status_load $fabric_place]
set old_status [pin_net $status_bit D]
set status_next [new_net status_read_next]
set inst [take_spare {ao22} $fabric_place status_read_next]
attach $inst A1 $old_status
attach $inst A2 $old_status
attach $inst B1 $status_load
attach $inst B2 $status_decode
attach $inst Y $status_next
attach $status_bit D $status_next
dict set touched [$old_status getName] $old_status

set id_load [gate nor [list $id_decode_n $read_pending_n] id_load [center $id_bit]]
set old_id [pin_net $id_bit D]
set id_next [gate or [list $old_id $id_load] id_read_next [center $id_bit]]
attach $id_bit D $id_next
dict set touched [$old_id getName] $old_id

# Delay the new fabric hops to meet hold
# The fabric clock carries 60 ps of hold uncertainty, and a spare flop's QN
# reaches the next stage about 30 ps after its clock at FF, so each new hop
# needs some 40 ps of delay. Each branch takes spare buffers (BUF, XOR2 with
# an input tied low, AO22 with joined inputs) or inverter pairs in front of
# its sinks until its worst hold at both corners, on placement estimates,
# clears the margin, the worst branch first. Only such cells stand between
# the synchronizer stages.
proc branch_slack {sinks} {
    set worst ""
    foreach sink $sinks {
        lassign $sink inst pin
        set sta_pin [get_pins [string map {\\ \\\\} [$inst getName]]/$pin]
        foreach scene {slow fast} {
            set paths [find_timing_paths -path_delay min -through $sta_pin -scenes $scene -group_path_count 1]
            if {[llength $paths] == 0} { error "eco: no hold path through [$inst getName]/$pin" }
            set slack [get_property [lindex $paths 0] slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# Take the nearer of a spare buffer and a pair of spare inverters
proc nearest_free {kinds point} {
    set best ""
    foreach {name entry} $::spares {
        lassign $entry inst cluster kind place
        if {$kind ni $kinds || [dict exists $::used $name]} continue
        set distance [distance $place $point]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

proc insert_delay {sinks name} {
    lassign [lindex $sinks 0] inst pin
    set net [pin_net $inst $pin]
    set point [mean_point [lmap sink $sinks { center [lindex $sink 0] }]]
    set buffer [nearest_free {buf xor2 ao22} $point]
    set inverter [nearest_free {inv nor2 oai22} $point]
    if {$inverter ne "" && ($buffer eq "" || $inverter <= $buffer)} {
        set delayed [gate inv [list [gate inv [list $net] ${name}_n $point]] $name $point]
    } else {
        set delayed [gate buf [list $net] $name $point]
    }
    foreach sink $sinks { attach [lindex $sink 0] [lindex $sink 1] $delayed }
    dict set ::touched [$net getName] $net
}

set branches [dict create \
    synchronizer [list [list $seen_flop D]] \
    flag [list [list [lindex [dict get $spares [lindex [dict keys [dict filter $used value status_load]] 0]] 0] A]] \
    pending [list [list [lindex [dict get $spares [lindex [dict keys [dict filter $used value status_load]] 0]] 0] B] \
                  [list [lindex [dict get $spares [lindex [dict keys [dict filter $used value id_load]] 0]] 0] B]] \
    status_decode [list [list [lindex [dict get $spares [lindex [dict keys [dict filter $used value status_read_next]] 0]] 0] B2]] \
    id_decode [list [list [lindex [dict get $spares [lindex [dict keys [dict filter $used value id_load]] 0]] 0] A]]]
set hold_margin 15.0
set inserted {}
estimate_parasitics -placement
for {set step 0} {$step < 40} {incr step} {
    set worst_branch ""
    dict for {branch sinks} $branches {
        set slack [branch_slack $sinks]
        if {$slack < $hold_margin && ($worst_branch eq "" || $slack < $worst_slack)} {
            set worst_branch $branch
            set worst_slack $slack
        }
    }
    if {$worst_branch eq ""} break
    set count [expr {[dict exists $inserted $worst_branch] ? [dict get $inserted $worst_branch] : 0}]
    insert_delay [dict get $branches $worst_branch] status_delay_${worst_branch}_$count
    dict set inserted $worst_branch [incr count]
    puts [format "eco: %s hold %.1f ps, delay cell %d added" $worst_branch $worst_slack $count]
    estimate_parasitics -placement
}
dict for {branch sinks} $branches {
    puts [format "eco: %s hold %.1f ps on placement estimates" $branch [branch_slack $sinks]]
}

# List the spares used
set channel [open $out/spares_used.tsv w]
puts $channel "instance\tmaster\tcluster\trole"
foreach name [lsort [dict keys $used]] {
    lassign [dict get $spares $name] inst cluster kind
    puts $channel "$name\t[[$inst getMaster] getName]\t$cluster\t[dict get $used $name]"
}
close $channel
puts "eco: [dict size $used] spares used, [dict size $touched] nets touched"

# Route the touched nets again
# The router keeps wires that no longer reach their pins, so every net whose
# pins changed loses its wires and is routed afresh, on the release's layers
# and settings.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# Count overflow of this route alone
# The database still holds the congestion markers of the release's last
# global route, which this report would repeat, so they are cleared first.
set old_markers [$block findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} { odb::dbMarkerCategory_destroy $old_markers }
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion.rpt
set markers [$block findMarkerCategory "Global route"]
set overflow [expr {$markers eq "NULL" ? 0 : [llength [$markers getAllMarkers]]}]
puts "eco: global route of the changed nets, $overflow congestion markers"
if {$overflow} { error "eco: the changed nets overflow, see $out/congestion.rpt" }
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $out/route_drc.rpt

# Check that no cell changed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        puts "eco: FAIL $name was added"
        incr changed
    } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco: FAIL $name was resized, moved or turned"
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    puts "eco: FAIL [expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
    incr changed
}
if {$changed} { error "eco: $changed cells changed" }
puts "eco: every cell kept its master, place and orientation"

# Check placement, supplies, antennas and rules
check_placement -verbose
check_power_grid -net VDD -error_file $out/grid_vdd.rpt
check_power_grid -net VSS -error_file $out/grid_vss.rpt
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
drt::check_drc -output_file $out/drc.rpt
set drc_count [llength [[$block findMarkerCategory DRC] getAllMarkers]]
puts "eco: $drc_count rule violations, $antenna_violations antenna violations"

# Write the layout and the netlist
set fillers {}
foreach tag {L SL R} { lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag }
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells $fillers $out/$top.v

# Extract and report timing at both corners
extract_routed $out/$top.def $out/$top.spef
foreach corner {slow fast} { read_spef -corner $corner $out/$top.spef }
read_sdc flow/kunene_rti.func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        puts [format "eco: %s %s wns %.1f ps tns %.1f ps" $corner [dict get {max setup min hold} $side] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    report_checks -path_delay max -scenes $corner -group_path_count 5 > $out/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 > $out/hold_$corner.rpt
}
dict for {branch sinks} $branches {
    puts [format "eco: %s hold %.1f ps on extracted wires" $branch [branch_slack $sinks]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# Point KLayout at this kit's LEF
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
set gds_files [lmap tag {L SL R} { string cat $platform/gds/asap7sc7p5t_28_ ${tag} _220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fake(ram7_64x256|regfile_128x64)}
exec klayout -zz -rd design_name=$top -rd in_def=$out/$top.def -rd in_files=$gds_files \
    -rd seal_file= -rd out_file=$out/$top.gds -rd tech_file=$out/asap7.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "eco: wrote $out/$top.gds"

# Draw the layout
set hidden " -display_option {Instances/Physical/Fill\\ cell false}"
set picture [join [list \
    "read_lef $tech_lef" \
    {*}[lmap lef [concat $cell_lefs $macro_lefs] { string cat "read_lef " $lef }] \
    "read_def $out/$top.def" \
    "save_image -width 800$hidden $out/$top.png"] "\n"]
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -no_splash -exit << $picture >@ stdout 2>@ stderr
puts "eco: wrote $out/$top.png"
