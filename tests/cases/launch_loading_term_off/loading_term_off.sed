# The launch buffer misses a warp that the write of its load's 32nd launch makes active at the same edge
s/| ((warp_state_q\[warp\] == WARP_LOADING) & write & (head_warp == 3'(warp))/| (1'b0 \& write \& (head_warp == 3'(warp))/
