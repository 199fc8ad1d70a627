set block [ord::get_db_block]

# one cluster in every tile of the grid that holds a register
set clusters {}
set gate_ties {}
set span 36.0
foreach site [spare_sites $::level(spare_pitch) 1 $span] {
    lassign [add_spare_cluster [llength $clusters] $site $::level(spare_mix) $::level(spare_fanout) $span] cells gate_nets
    lappend clusters $cells
    lappend gate_ties {*}$gate_nets
}
global_connect
detailed_placement
check_placement -verbose

# Later repairs must neither move nor touch the spares. The flops stay free of dont_touch, which
# stops the tree builder on them.
foreach cells $clusters {
    foreach inst $cells {
        $inst setPlacementStatus FIRM
        if {![is_flop $inst]} {
            $inst setDoNotTouch 1
        }
    }
}
foreach net $gate_ties {
    $net setDoNotTouch 1
}

# reach from every register to its nearest cluster
lassign [spare_reach [lmap cells $clusters {cluster_centre $cells}]] reach register
puts [format "spares: %d clusters on a %.0f um grid, farthest register %s at %.1f um (at most %.0f um)" \
    [llength $clusters] $::level(spare_pitch) $register $reach $::level(spare_distance)]
if {$reach > $::level(spare_distance)} {
    error "spares: $register lies $reach um from the nearest cluster, over $::level(spare_distance) um"
}

set list [open $::out/reports/spares.txt w]
set area 0.0
foreach inst [spare_instances] {
    puts $list "[$inst getName] [[$inst getMaster] getName]"
    set area [expr {$area + [cell_area_um2 $inst]}]
}
close $list
puts [format "spares: %d cells, %.0f um2, %.2f%% of the other cells' %.0f um2" [llength [spare_instances]] \
    $area [expr {100.0 * $area / [logic_cell_area]}] [logic_cell_area]]
puts "spares kept: [check_spares $::out/reports/spares.txt] cells"
estimate_parasitics -placement
