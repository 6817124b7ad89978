# Compactor taking node results of any warp

# Hold the active check of the head's warp at 1 (mutant 92 of the seed 2 draw)
s/assign warp_ok = warp_active\[head_warp\];/assign warp_ok = 1'b1;/
