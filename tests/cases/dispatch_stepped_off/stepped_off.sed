# Dispatcher step select held off

# Hold the select at 0, so a step takes the lookup of the slot it left
s/: stepped ? full_if_step :/: 1'b0 ? full_if_step :/
