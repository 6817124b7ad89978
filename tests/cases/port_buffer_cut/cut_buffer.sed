# One stream input of a routed layout taken off its port buffer
s/^\(\s*-\s\+tri_in_data\[5\]\s\+( PIN tri_in_data\[5\] )\)\s*( [^ ]\+ [^ ]\+ )/\1/
