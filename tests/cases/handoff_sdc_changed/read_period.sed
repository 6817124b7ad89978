# Read the core period from the environment, as the flow's constraints do
s/^create_clock -name core_clk -period [0-9.]* /create_clock -name core_clk -period $::env(CORE_PERIOD_PS) /
