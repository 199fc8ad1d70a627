# Power recovery on the routed database. The repairs sized cells for estimated wires and for
# misses that the routed ECO then closed, so slack is left on many paths. The recovery sizes
# cells down and takes buffers out where every mode at both corners keeps its setup margin, on
# sign-off's extraction, and the round is kept only where setup, hold and transitions stay
# within the level's floors after the changed nets are routed and extracted again. Routing the
# changed nets cost the top 24 ps against the recovery's own estimate, so its margin is wider.
proc recover_routed_power {stage} {
    file delete -force $::out/reports/${stage}_drc.rpt
    set ::scene_modes $::level(eco_modes)
    foreach mode $::level(eco_modes) {
        read_sdc -mode $mode [file dirname $::env(SDC)]/$mode.sdc
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
    }
    set parasitics $::out/${stage}_parasitics
    time_extracted $parasitics
    set setup [worst max]
    set hold [worst min]
    set slews [slew_violations]
    set area [design_area_um2]
    report_slack "before recovery"

    set setup_floor [expr {min($setup, $::level(recover_setup_floor))}]
    set hold_floor [expr {min($hold, $::level(eco_hold_target))}]
    set trials [expr {[llength [info procs begin_round]] > 0}]
    if {$trials} {
        begin_round
    }
    global_route -start_incremental
    repair_timing -recover_power $::level(recover_percent) -setup_margin $::level(recover_setup_margin)

    # smaller drivers on long nets took three transitions over the limit on the top's first run
    repair_design {*}$::level(repair_margins)
    detailed_placement
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::out/reports/${stage}_round_drc.rpt -bottom_routing_layer $::level(min_layer) \
        -top_routing_layer $::level(max_layer)
    time_extracted $parasitics
    set kept [expr {[worst max] >= $setup_floor && [worst min] >= $hold_floor && [slew_violations] <= $slews}]
    report_slack "after recovery"
    puts [format "recovery: cell area %.0f to %.0f um2, %s" $area [design_area_um2] [expr {$kept ? "kept" : "taken back"}]]
    if {$trials} {
        end_round $kept
    }
    if {$kept} {
        file copy -force $::out/reports/${stage}_round_drc.rpt $::out/reports/${stage}_drc.rpt
    }
    foreach file [glob -nocomplain $parasitics*.spef] {
        file delete $file
    }
}

proc design_area_um2 {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK" && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        }
    }
    return $area
}
