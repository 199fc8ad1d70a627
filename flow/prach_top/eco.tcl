set_routing_layers -signal $::level(min_layer)-$::level(max_layer) -clock $::level(min_layer)-$::level(max_layer)

# The misses left after routing are repaired on the routed top with extracted wires, once with
# capture's constraints (stage eco_capture) and then with the function's (stage eco). Run last,
# capture's repair undid function's on det_ready's enable tree (-0.45 ns at sign-off). In capture the
# APB registers and the core share shift_clk_top through different trees, so the holding
# register's paths into the shadow and the synchronizers, which function times as crossings, need
# hold of their own, and the APB inputs meet the tester's drive 5 ns before the top's edge.
if {[llength [info procs repair_effort]] > 0} {
    repair_effort
}

# The router extracts at nominal RC and sign-off at its maximum at the slow corner. On the
# configuration load's 1.4 mm nets that read 0.45 ns apart, and on det_ready's enable tree into
# the record FIFO, with its slow edges, 0.9 ns; function repairs setup with that margin.
set setup_margin [expr {$stage eq "eco" ? 0.9 : 0.5}]

# The test modes time each branch link from its partition's clock pin, where the hold that the
# partition's view states behind the pin needs delay in the link, and function gives the same
# link 3.1 ns of setup. The function stage carries that hold as well, so that one repair weighs
# both; repaired in capture alone, fe_valid took 1.7 ns of delay and missed setup by 0.22 ns.
if {$stage eq "eco"} {
    foreach branch {0 1 2 3} {
        set inputs [get_ports "fe${branch}_valid fe${branch}_iq* fe${branch}_sc* fe${branch}_rep*"]
        set_input_delay -clock clk_core -reference_pin [get_pins u_branch$branch/clk] -min 0.0 -add_delay $inputs
    }
}

# the fillers come out to make room for new cells and go back after the last route
remove_fillers
if {[llength [info procs repair_routed]] > 0} {
    repair_routed $::level(hold_margin) $::kit(rcx) $::out/reports/${stage}_drc.rpt $::level(repair_margins) \
        $setup_margin
}
filler_placement $::level(filler_cells)
global_connect
check_antennas -report_file $::out/reports/${stage}_antenna.rpt
