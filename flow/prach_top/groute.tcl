set_routing_layers -signal $::level(min_layer)-$::level(max_layer) -clock $::level(min_layer)-$::level(max_layer)
set block [ord::get_db_block]

# Ties are gathered after the tree: gathered at placement, their cells among the registers took
# the partition's insertion from 1.12 to 1.22 ns.
puts "tie cells: [cluster_tie_loads $::level(tie_tile) 8]"

# The partitions' abstract has no antenna values, so a net across a partition's edge can break the
# rule while the checker passes it. Each partition input and each gate that a partition drives
# gets a diode beside it, in the strip for a pin on the partition's north edge.
set diode [[ord::get_db] findMaster $::level(antenna_cell)]
set diodes 0
foreach partition [instances_of prach_branch] {
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set pins [list $iterm]
        } else {
            set pins {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $partition} {
                    lappend pins $load
                }
            }
        }
        foreach pin $pins {
            set cell [odb::dbInst_create $block $diode "partition_antenna_$diodes"]
            [$cell findITerm A] connect $net
            set box [$pin getBBox]
            if {[$box yMax] >= [[$partition getBBox] yMax]} {
                $cell setLocation [$box xMin] [expr {[$box yMax] + 2000}]
            } else {
                $cell setLocation [$box xMin] [expr {[$box yMin] - 2000}]
            }
            $cell setPlacementStatus PLACED
            incr diodes
        }
    }
}
puts "partition edge diodes: $diodes"
global_connect
detailed_placement

# Metal2 and Metal3 carry the cells' pin access, so global routing leaves more of them free
foreach {layer adjustment} $::level(route_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::out/reports/congestion.rpt -allow_congestion

estimate_parasitics -global_routing

# With its routed wires the top's tree reached its registers 0.6 to 0.8 ns later than the placement
# estimate at the tree's build, while the partitions' clock pins moved little. The partitions'
# clocks are delayed here to the top's registers, on the global routes.
source flow/lib/balance.tcl
report_balance "at global route"
set delays [delay_partitions [top_register_arrival] partition_clock_delay]
report_balance "after $delays partition delay cells"
if {[llength [info procs repair_effort]] > 0} {
    repair_effort
}
repair_design {*}$::level(repair_margins)
repair_timing -setup -skip_pin_swap -setup_margin $::level(setup_margin)
repair_timing -hold -hold_margin $::level(hold_margin)
repair_antennas $::level(antenna_cell) -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::out/reports/congestion_final.rpt -allow_congestion
estimate_parasitics -global_routing
