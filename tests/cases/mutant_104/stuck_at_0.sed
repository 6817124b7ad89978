# Axis x never loaded

# Drop the load of axis_x, as if start were held at 0 for it alone
/^ *axis_x *<= op_ray\[225:224\];$/d
