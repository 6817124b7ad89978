# Spare cells of a routed layout renamed
s/^\(\s*-\s\+\)spare_/\1kept_/
