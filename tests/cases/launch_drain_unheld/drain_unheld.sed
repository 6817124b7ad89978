# Launch buffer without the hold of a draining warp

# Hold the term that keeps a draining warp's launches held at 0 (mutant 6 of the seed 2 draw)
s/& ~(drain_done_valid & (drain_done_warp == 3'(warp))))/\& 1'b0)/
