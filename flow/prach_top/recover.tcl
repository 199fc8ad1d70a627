set_routing_layers -signal $::level(min_layer)-$::level(max_layer) -clock $::level(min_layer)-$::level(max_layer)
if {[llength [info procs keep_port_buffers]] > 0} {
    keep_port_buffers
}

# the core's outputs keep the routed ECO's extra margin for the flat timing
set ::core_output_extra $::level(eco_output_margin)

remove_fillers
recover_routed_power $stage
filler_placement $::level(filler_cells)
global_connect
check_antennas -report_file $::out/reports/${stage}_antenna.rpt
