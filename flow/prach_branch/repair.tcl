set_routing_layers -signal $::level(min_layer)-$::level(max_layer) -clock $::level(clock_layers)
global_route -allow_congestion
estimate_parasitics -global_routing

# function: setup at slow, then hold at fast with margin for the SRAM inputs
repair_design {*}$::level(repair_margins)
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::level(hold_margin)

# Shift chains hop between branches of the tree, so their hold is repaired in the shift mode.
read_sdc [file join [file dirname $::env(SDC)] shift.sdc]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::level(hold_margin)
read_sdc $::env(SDC)

detailed_placement
check_placement -verbose
global_route -allow_congestion
estimate_parasitics -global_routing
