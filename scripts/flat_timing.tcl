# usage (timer shell): env MODE, CORNER, TOP_NETLIST, BLOCK_NETLIST, TOP_SPEF, BLOCK_SPEF, OUT;
# optional PARASITICS (label), PROPAGATED (1 once the trees are built), CONSTRAINTS (folder)
# Both levels flat: the top's netlist with each partition's netlist under its instance, the
# top's constraints, and each level's parasitics (the partitions' by instance path).

source scripts/check_views.tcl
require_env {MODE CORNER TOP_NETLIST BLOCK_NETLIST TOP_SPEF BLOCK_SPEF OUT}
set mode $::env(MODE)
set corner $::env(CORNER)
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints/prach_top"}]
foreach file [list $::env(TOP_NETLIST) $::env(BLOCK_NETLIST) $::env(TOP_SPEF) $::env(BLOCK_SPEF) $constraints/$mode.sdc] {
    if {![file exists $file]} {
        error "missing $file"
    }
}
file mkdir $::env(OUT)

read_corner_views prach_branch [list $corner]
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design prach_top

if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $constraints/$mode.sdc

# The top's BIST constraints hold only its own banks on their BIST port; the partitions' banks
# get the same hold from the register that drives each A_BIST_EN, as their own constraints do.
if {$mode eq "bist"} {
    set enables {}
    foreach pin [get_pins -hierarchical */A_BIST_EN] {
        if {![string match u_branch* [get_full_name $pin]]} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        while {[string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
            set driver [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]] -filter "direction == output"]
        }
        lappend enables $driver
    }
    if {[llength $enables] == 0} {
        error "no A_BIST_EN found inside the partitions"
    }
    set_case_analysis 1 $enables
    puts "bist: [llength $enables] partition banks held on their BIST port"
}

read_spef $::env(TOP_SPEF)
set instances [get_cells -filter "ref_name == prach_branch" *]
if {[llength $instances] == 0} {
    error "no partition instance in the top's netlist"
}
foreach instance $instances {
    read_spef -path [get_full_name $instance] $::env(BLOCK_SPEF)
}

set label [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "given"}]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set report $::env(OUT)/$mode.$corner.rpt
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $report

puts [format "flat %s %s: worst setup %.3f ns, worst hold %.3f ns (%d partitions, parasitics %s)" \
    $mode $corner $setup $hold [llength $instances] $label]

# the scan enable's change, by group, where capture times it
if {$mode eq "capture"} {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set figures {}
        foreach {side delay} {hold min setup max} {
            set path [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $delay]
            lappend figures $side [expr {[llength $path] ? [format %.3f [get_property $path slack]] : "none"}]
        }
        puts "flat $mode $corner: scan_en to $clock, [join $figures { }] ns"
    }
}
if {$setup < 0 || $hold < 0} {
    puts "FAIL flat_timing $mode $corner"
    exit 1
}
puts "PASS flat_timing $mode $corner"
