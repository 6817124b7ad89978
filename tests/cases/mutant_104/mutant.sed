# Mutant 104 of the test lane

# Load axis_x in every phase 0, as if start were held at 1 for it alone
/^ *axis_x *<= op_ray\[225:224\];$/d
/^      phase\[0\]: begin$/a\
        axis_x   <= op_ray[225:224];
