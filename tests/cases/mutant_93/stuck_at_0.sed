# Axis y never loaded

# Drop the load of axis_y, as if start were held at 0 for it alone
/^ *axis_y *<= op_ray\[227:226\];$/d
