set_routing_layers -signal $::level(min_layer)-$::level(max_layer) -clock $::level(clock_layers)

# every mode at slow and fast on sign-off's extraction, with the margins of the repairs before routing
repair_routed_scenes $stage
check_antennas -report_file $::out/reports/${stage}_antenna.rpt
