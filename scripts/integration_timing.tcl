source flow/lib/views.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set top_views $::env(TOP_VIEWS)
set block_views $::env(BLOCK_VIEWS)
set figures $::env(FIGURES)
set endpoint_count [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : 5}]

# only the kit's views and the hand-off, as the chip receives them
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : [file tail $top_views]}]
set block [file tail $block_views]
set block_lef $block_views/$block.lef
set block_lib $block_views/${block}_$corner.lib
set netlist $top_views/$top.v
set spef $top_views/${top}_$corner.spef
set sdc $top_views/${top}_${mode}_$corner.sdc
foreach file [list $block_lef $block_lib $netlist $spef $sdc] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

read_lef $::kit(tech_lef)
read_lef $::kit(cell_lef)
read_lef $::kit(sram_lef)
read_lef $block_lef

foreach lib $::kit($corner) {
    read_liberty $lib
}
read_liberty $block_lib

read_verilog $netlist
link_design $top
read_spef $spef
read_sdc $sdc

# worst paths, each reported in full
set report [file rootname $figures].rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report

# the worst endpoints of every check, from a list of path ends sorted by slack
proc worst_endpoints {side count} {
    set ends {}
    foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    return [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]
}

set out [open $figures w]
foreach {check side} {setup max hold min} {
    set slack [sta::worst_slack -$side]
    set line [format "slack %s %s %s %.6f" $mode $corner $check $slack]
    puts $line
    puts $out $line
    foreach end [worst_endpoints $side $endpoint_count] {
        set line [format "endpoint %s %s %s %.6f %s" $mode $corner $check {*}$end]
        puts $line
        puts $out $line
    }
}
close $out
