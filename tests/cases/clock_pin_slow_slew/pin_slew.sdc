# Slow macro clock pin

# Give one staging bank's clock pin a 100 ps transition, past the kit's limit
foreach scene {slow fast typical} {
    set_assigned_transition -scene $scene 100 [get_pins u_tri_staging.u_tri_bank1.u_macro/clk]
}
