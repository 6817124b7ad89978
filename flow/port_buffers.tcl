# Port buffers and stream stages

set clock_ports {core_clk s_axi_aclk}

# Buffer every input that drives anything but a buffer
# buffer_ports passes over some inputs, and setup repair can take a port
# buffer off a port. The stream and launch inputs' port buffers are delay
# cells (HB*) once placed.
proc buffer_bare_inputs {} {
    global clock_ports
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {$bare} {
            puts "buffer input [$bterm getName]"
            insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
                -buffer_name port_buffer -net_name port_net
        }
    }
}

# Hold or free the stream stage registers
# Repair after the tree once moved a stage register 0.27 um out of its
# strip, so the stages hold still while later stages repair and legalize.
proc set_stream_stage_status {status} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^u_stream_pipe\.(tri|node)_(in|out)(_valid)?_q} [$inst getName]]} continue
        $inst setPlacementStatus $status
        incr count
    }
    if {$count != 836} { error "found $count stream stage registers, not 836" }
}
