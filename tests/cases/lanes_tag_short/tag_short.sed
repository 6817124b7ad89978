# Retire table held at 16 entries for three lanes

# Give the node tag four bits whatever LANES is
s/localparam int TAG_BITS = (LANES > 2) ? 5 : 4;/localparam int TAG_BITS = 4;/
