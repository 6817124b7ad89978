# Late clock source

# Delay the core clock at its source by more than the insertion limit
set_clock_latency -source 400 [get_clocks core_clk]
