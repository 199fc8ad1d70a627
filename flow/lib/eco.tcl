# Port delays count from the register nearest the tree's mean arrival as the constraints are
# read, so they are read again on each extraction. Read on estimated wires, the top's branch
# links came out 0.1 ns better than at sign-off.
proc time_extracted {parasitics} {
    extract_corners $parasitics
    foreach mode $::level(eco_modes) {
        read_sdc -mode $mode [file dirname $::env(SDC)]/$mode.sdc
    }
}

proc worst {side} {
    tcl::mathfunc::min {*}[lmap scene [get_scenes *] {worst_slack -$side -scene [get_name $scene]}]
}

proc report_slack {label} {
    set figures {}
    foreach scene [lmap scene [get_scenes *] {get_name $scene}] {
        lappend figures [format "%s setup %.3f hold %.3f" $scene [worst_slack -max -scene $scene] \
            [worst_slack -min -scene $scene]]
    }
    puts "eco: $label, [join $figures {, }] ns"
}

# The repair times what sign-off times: OpenROAD's extraction with sign-off's via resistances and
# its capacitance scaled by corner, every mode of eco_modes at the slow and fast corners, each
# pair a scene. Each round repairs on those wires, places, routes the changed nets and extracts
# again, until setup and hold reach eco_setup_margin and eco_hold_target or a round gains
# nothing. Setup and hold are repaired in one call, so that hold repair keeps the other scenes'
# setup and setup repair their hold.
proc repair_routed_scenes {stage} {
    # the scenes come first, so that each extraction is read into every one of them
    set ::scene_modes $::level(eco_modes)
    foreach mode $::level(eco_modes) {
        read_sdc -mode $mode [file dirname $::env(SDC)]/$mode.sdc
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
    }
    set parasitics $::out/${stage}_parasitics
    time_extracted $parasitics
    set setup [expr {[worst max] - $::level(eco_setup_margin)}]
    set hold [expr {[worst min] - $::level(eco_hold_target)}]
    report_slack extracted

    # a round that gains under 5 ps and leaves a target unmet is taken back where the router can,
    # and ends the repair
    set trials [expr {[llength [info procs begin_round]] > 0}]
    for {set round 1} {$round <= $::level(eco_rounds) && ($setup < 0 || $hold < 0)} {incr round} {
        if {$trials} {
            begin_round
        }
        global_route -start_incremental
        repair_design {*}$::level(repair_margins)
        repair_timing -setup_margin $::level(eco_setup_margin) -hold_margin $::level(eco_hold_margin)
        detailed_placement
        global_route -end_incremental -allow_congestion
        detailed_route -output_drc $::out/reports/${stage}_drc.rpt -bottom_routing_layer $::level(min_layer) \
            -top_routing_layer $::level(max_layer)
        time_extracted $parasitics

        set miss [expr {min($setup, 0.0) + min($hold, 0.0)}]
        set new_setup [expr {[worst max] - $::level(eco_setup_margin)}]
        set new_hold [expr {[worst min] - $::level(eco_hold_target)}]
        set gain [expr {min($new_setup, 0.0) + min($new_hold, 0.0) - $miss}]
        set closed [expr {$new_setup >= 0 && $new_hold >= 0}]
        report_slack "round $round"
        if {$gain < 0.005 && !$closed && $trials} {
            end_round 0
            puts "eco: round $round taken back"
            break
        }
        if {$trials} {
            end_round 1
        }
        set setup $new_setup
        set hold $new_hold
        if {$gain < 0.005 || $closed} {
            break
        }
    }
    foreach file [glob -nocomplain $parasitics*.spef] {
        file delete $file
    }
}
