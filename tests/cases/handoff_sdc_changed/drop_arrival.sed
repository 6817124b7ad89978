# Drop the clock arrival from the first setup budget of a core_clk input
0,/^set_input_delay -clock core_clk -max [0-9.]*/s//set_input_delay -clock core_clk -max 500.000/
