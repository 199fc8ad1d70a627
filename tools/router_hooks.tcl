# Steps of the router that OpenROAD lacks, sourced by flow/lib/run.tcl. A layout script calls
# a hook only where it exists, so the flow runs without these on another router.

# setup and hold on extracted wires after detailed routing, with a new route and extraction for
# each round of repair
proc repair_routed {hold_margin rules drc_report design_options} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
        -route_args [list -output_drc $drc_report] -design_args $design_options
}
