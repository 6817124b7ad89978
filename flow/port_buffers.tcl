# Input port buffers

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
