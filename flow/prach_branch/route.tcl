set_routing_layers -signal $::level(min_layer)-$::level(max_layer) -clock $::level(clock_layers)
global_route -allow_congestion

detailed_route -output_drc $::out/reports/route_drc.rpt -bottom_routing_layer $::level(min_layer) \
    -top_routing_layer $::level(max_layer)
check_antennas -report_file $::out/reports/antenna.rpt
estimate_parasitics -global_routing
