# Dispatcher loading batch slots without triangles

# Hold the triangle count test of the next-slot load at 1 (mutant 99 of the seed 3 draw)
s/fetch && slot_present && batch_count\[slot_index\] != '0;/fetch \&\& slot_present \&\& 1'b1;/
