proc save_stage {name} {
    if {[info exists ::layer_resistance]} {
        foreach {layer ohms} $::layer_resistance {
            $layer setResistance $ohms
        }
    }
    write_db $::out/$name.odb
    write_def $::out/$name.def
    set ::saved($name) 1
}

proc cell_class {master} {
    set name [$master getName]
    if {[$master getType] eq "BLOCK"} {
        return macro
    }
    foreach {class pattern} {
        scan_flop sg13g2_sdf*   flop sg13g2_df*   clock_gate sg13g2_*lgcp*
        buffer sg13g2_buf*   inverter sg13g2_inv*   delay sg13g2_dlygate*
        tie sg13g2_tie*   antenna sg13g2_antenna*   filler sg13g2_fill*   decap sg13g2_decap*
    } {
        if {[string match $pattern $name]} {
            return $class
        }
    }
    return logic
}

proc row_area {block} {
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy]}]
    }
    return $area
}

# worst and total slack at slow (setup) and fast (hold), utilization and cells by class,
# as a report and as key value lines for runs/runs.csv
proc report_stage {name} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set um2 [expr {$dbu * $dbu}]

    array set count {}
    array set area {}
    array set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set class [cell_class $master]
        set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $um2}]
        incr count($class)
        set area($class) [expr {[info exists area($class)] ? $area($class) + $cell_area : $cell_area}]
        incr masters([$master getName])
    }

    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $um2}]
    set macro_area [expr {[info exists area(macro)] ? $area(macro) : 0.0}]
    set cell_area 0.0
    set cells 0
    foreach class [array names count] {
        if {$class ni {macro filler decap}} {
            set cell_area [expr {$cell_area + $area($class)}]
            incr cells $count($class)
        }
    }
    set rows [expr {[row_area $block] / $um2}]

    # a session of scenes reports the worst over its modes
    if {[info exists ::scene_modes]} {
        set wns [tcl::mathfunc::min {*}[lmap mode $::scene_modes {worst_slack -max -scene ${mode}_slow}]]
        set tns [tcl::mathfunc::min {*}[lmap mode $::scene_modes {total_negative_slack -max -scene ${mode}_slow}]]
        set hold [tcl::mathfunc::min {*}[lmap mode $::scene_modes {worst_slack -min -scene ${mode}_fast}]]
        set paths [list -scenes [lindex $::scene_modes 0]_slow]
    } else {
        set wns [sta::worst_slack -max -corner slow]
        set tns [sta::total_negative_slack -max -corner slow]
        set hold [sta::worst_slack -min -corner fast]
        set paths [list -corner slow]
    }

    set metrics [dict create stage $name \
        wns_ns [format %.3f [expr {min($wns, 0.0)}]] worst_setup_slack_ns [format %.3f $wns] \
        tns_ns [format %.2f $tns] hold_ns [format %.3f $hold] \
        cells $cells area_um2 [format %.0f $cell_area] \
        core_area_um2 [format %.0f $core_area] macro_area_um2 [format %.0f $macro_area] \
        util_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
        row_util_pct [format %.1f [expr {$rows > 0 ? 100.0 * $cell_area / $rows : 0.0}]]]
    foreach class [lsort [array names count]] {
        dict set metrics cells_$class $count($class)
    }

    set report [open $::out/reports/$name.metrics w]
    dict for {key value} $metrics {
        puts $report "$key $value"
    }
    close $report

    set report [open $::out/reports/$name.rpt w]
    puts $report [format "%-14s %8s %12s" class cells area_um2]
    foreach class [lsort [array names count]] {
        puts $report [format "%-14s %8d %12.0f" $class $count($class) $area($class)]
    }
    puts $report ""
    foreach master [lsort [array names masters]] {
        puts $report [format "%-34s %8d" $master $masters($master)]
    }
    close $report

    report_checks -path_delay max {*}$paths -group_path_count 10 -format end >> $::out/reports/$name.rpt
    report_checks -path_delay max {*}$paths -fields {slew cap fanout} -digits 3 >> $::out/reports/$name.rpt
}
