# Kunene-RTI stream load bad case

# Load one stream output apart
# The load is heavier than any stream input, so only the disagreement with
# the other constraints can fail.
set_load 100 [get_ports tri_out_valid]
