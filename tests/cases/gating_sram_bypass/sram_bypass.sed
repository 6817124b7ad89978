# Clock each SRAM from the ungated clock
s/\.clk *(gated_clock)/.clk     (clk)/
