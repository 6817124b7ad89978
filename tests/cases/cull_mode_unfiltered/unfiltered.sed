# Culling mode taken from the synchronizers at every core edge

# Load cull_mode whether or not the two registered values agree
s/if (cull_mode_sync == cull_mode_last) begin/if (1'b1) begin/
