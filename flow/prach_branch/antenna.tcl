set_routing_layers -signal $::level(min_layer)-$::level(max_layer) -clock $::level(clock_layers)
global_route -allow_congestion

repair_antennas $::level(antenna_cell) -ratio_margin $::level(antenna_margin)
detailed_placement
check_placement -verbose
global_route -allow_congestion
check_antennas -report_file $::out/reports/antenna_groute.rpt
estimate_parasitics -global_routing
