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

# the fillers come out to make room for new cells and go back after the last route
remove_fillers
if {[llength [info procs repair_routed]] > 0} {
    repair_routed $::level(hold_margin) $::kit(rcx) $::out/reports/${stage}_drc.rpt $::level(repair_margins) \
        $setup_margin
}
filler_placement $::level(filler_cells)
global_connect
check_antennas -report_file $::out/reports/${stage}_antenna.rpt
