# Late macro clock gate

# Give one ray bank's gate 150 ps from clock to gated clock, which takes its pin's lead under the FF floor
foreach scene {slow fast typical} {
    set_assigned_delay -cell -scene $scene -from [get_pins u_ray_store.u_ray_bank0.u_clock_gate.u_icg/CLK] \
        -to [get_pins u_ray_store.u_ray_bank0.u_clock_gate.u_icg/GCLK] 150
}
