set_routing_layers -signal $::level(min_layer)-$::level(max_layer) -clock $::level(clock_layers)
global_route -allow_congestion

detailed_route -output_drc $::out/reports/route_drc.rpt -bottom_routing_layer $::level(min_layer) \
    -top_routing_layer $::level(max_layer)
check_antennas -report_file $::out/reports/antenna.rpt

# setup and hold again on extracted wires, with the same margins as before routing
if {[llength [info procs repair_routed]] > 0} {
    repair_routed $::level(hold_margin) $::kit(rcx) $::out/reports/route_drc.rpt $::level(repair_margins)
    check_antennas -report_file $::out/reports/antenna.rpt
}
