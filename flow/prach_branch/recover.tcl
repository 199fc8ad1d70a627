set_routing_layers -signal $::level(min_layer)-$::level(max_layer) -clock $::level(clock_layers)
if {[llength [info procs keep_port_buffers]] > 0} {
    keep_port_buffers
}
recover_routed_power $stage
check_antennas -report_file $::out/reports/${stage}_antenna.rpt
