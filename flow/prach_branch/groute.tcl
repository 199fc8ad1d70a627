set_routing_layers -signal $::level(min_layer)-$::level(max_layer) -clock $::level(clock_layers)
set block [ord::get_db_block]

# Ties are gathered after the tree: gathered at placement, their cells among the registers took
# the partition's insertion from 1.12 to 1.22 ns.
puts "tie cells: [cluster_tie_loads $::level(tie_tile) 8]"

# The abstract that the top reads has no antenna values, so the top's wires into an input can break
# the rule at this partition's gates while both levels' checks pass. Each gate that an input drives
# gets a diode beside it. The gates that the outputs drive lie in the top, which protects them.
set diode [[ord::get_db] findMaster $::level(antenna_cell)]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set cell [odb::dbInst_create $block $diode "input_antenna_$diodes"]
        [$cell findITerm A] connect $net
        set box [[$iterm getInst] getBBox]
        $cell setLocation [$box xMax] [$box yMin]
        $cell setPlacementStatus PLACED
        incr diodes
    }
}
puts "input diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# Every layer adjustment overflows the east column, which carries all buses between the channels,
# so the global router keeps its full capacity there and everywhere else.
global_route -congestion_report_file $::out/reports/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
