# Skewed register file ports

# Give one register file's read gate 40 ps and its write gate 50 ps, so that its wclk trails its rclk
foreach scene {slow fast typical} {
    set_assigned_delay -cell -scene $scene -from [get_pins u_hit_update.u_hit_bank0.u_read_gate.u_icg/CLK] \
        -to [get_pins u_hit_update.u_hit_bank0.u_read_gate.u_icg/GCLK] 40
    set_assigned_delay -cell -scene $scene -from [get_pins u_hit_update.u_hit_bank0.u_write_gate.u_icg/CLK] \
        -to [get_pins u_hit_update.u_hit_bank0.u_write_gate.u_icg/GCLK] 50
}
