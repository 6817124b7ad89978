# Kunene-RTI scan flop swap

set previous reserve
source flow/load.tcl

# Tie the scan inputs low until the chains are stitched
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# Swap every DFFHQN for its SDFH twin
# The twin has more pins than the plain flop, so the database cannot swap the
# master in place. A new cell takes over the nets and then the name.
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] ${name}__scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
    [$twin findITerm SI] connect $tie_net
    odb::dbInst_destroy $inst
    $twin rename $name
    incr count
}
puts "scan_swap: $count flops swapped"

# Connect the new cells to the supplies
global_connect

# Keep repair off the tie net
# Its loads are constant and the chains replace it.
set_dont_touch [get_nets scan_tie_low]

# Report the cell area with scan flops
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "scan_swap: cell area %.1f um2" $cell_area]

save_stage scan
