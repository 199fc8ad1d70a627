set_routing_layers -signal $::level(min_layer)-$::level(max_layer) -clock $::level(min_layer)-$::level(max_layer)

# fill before the wires, so that the router sees the filler's rails; no decap cells
filler_placement $::level(filler_cells)
global_connect

detailed_route -output_drc $::out/reports/route_drc.rpt -bottom_routing_layer $::level(min_layer) \
    -top_routing_layer $::level(max_layer) -droute_end_iter 64
check_antennas -report_file $::out/reports/antenna.rpt
estimate_parasitics -global_routing
