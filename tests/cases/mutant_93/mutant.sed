# Mutant 93 of the test lane

# Load axis_y in every phase 0, as if start were held at 1 for it alone
/^ *axis_y *<= op_ray\[227:226\];$/d
/^      phase\[0\]: begin$/a\
        axis_y   <= op_ray[227:226];
