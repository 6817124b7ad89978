# Router hooks of the layout scripts

# Repair hold at the endpoints under a margin
# By default the repair also pads every endpoint that meets the margin
# narrowly: on one routed layout it inserted 822 cells for two endpoints
# under 1 ps, and 2 with -hold_missed_only.
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
