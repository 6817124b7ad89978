# Launch buffer that misses the end of a drain

# Hold the drain's end at 0 in the hold term, so a held launch frees the buffer one edge late
s/& ~(drain_done_valid & (drain_done_warp == 3'(warp))))/\& ~(1'b0))/
