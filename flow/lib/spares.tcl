proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc spare_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst]} {
            lappend found $inst
        }
    }
    return $found
}

proc is_flop {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [expr {![is_spare $inst] && [regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]}]
}

# areas where no cell may stand: macros with their halos, and placement blockages
proc spare_keepouts {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# pieces {x0 x1 y} of the rows inside a tile, less the keep-outs
proc free_row_pieces {x0 y0 x1 y1 keepouts} {
    set pieces {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set spans [list [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]]
        foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$ky1 <= [$box yMin] || $ky0 >= [$box yMax]} {
                continue
            }
            set cut {}
            foreach span $spans {
                lassign $span sx0 sx1
                if {$kx1 <= $sx0 || $kx0 >= $sx1} {
                    lappend cut $span
                    continue
                }
                if {$kx0 > $sx0} {
                    lappend cut [list $sx0 $kx0]
                }
                if {$kx1 < $sx1} {
                    lappend cut [list $kx1 $sx1]
                }
            }
            set spans $cut
        }
        foreach span $spans {
            lappend pieces [list {*}$span [$box yMin]]
        }
    }
    return $pieces
}

# The core is cut into tiles of about pitch um. A tile that holds at least min_registers
# registers gets one cluster, on the free row nearest the centroid of those registers, far enough
# from the row's ends for a block of span um. Each site is {x y group} in database units, group
# being the placement group whose region holds the site.
proc spare_sites {pitch min_registers span} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [ord::microns_to_dbu $::kit(row_height)]
    set columns [expr {max(1, round([ord::dbu_to_microns [$core dx]] / $pitch))}]
    set tiers [expr {max(1, round([ord::dbu_to_microns [$core dy]] / $pitch))}]
    set tile_width [expr {double([$core dx]) / $columns}]
    set tile_height [expr {double([$core dy]) / $tiers}]
    set keepouts [spare_keepouts]
    set half [expr {[ord::microns_to_dbu $span] / 2}]

    array set registers {}
    foreach inst [$block getInsts] {
        if {[is_register $inst]} {
            lassign [location $inst] x y
            set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
            set tier [expr {min($tiers - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
            lappend registers($column,$tier) [list $x $y]
        }
    }

    set sites {}
    for {set tier 0} {$tier < $tiers} {incr tier} {
        for {set column 0} {$column < $columns} {incr column} {
            if {![info exists registers($column,$tier)] || [llength $registers($column,$tier)] < $min_registers} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach point $registers($column,$tier) {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
            }
            set centre_x [expr {$sum_x / [llength $registers($column,$tier)]}]
            set centre_y [expr {$sum_y / [llength $registers($column,$tier)]}]
            set x0 [expr {round([$core xMin] + $column * $tile_width)}]
            set x1 [expr {round([$core xMin] + ($column + 1) * $tile_width)}]
            set y0 [expr {round([$core yMin] + $tier * $tile_height)}]
            set y1 [expr {round([$core yMin] + ($tier + 1) * $tile_height)}]
            set best {}
            foreach piece [free_row_pieces $x0 $y0 $x1 $y1 $keepouts] {
                lassign $piece px0 px1 py
                if {$px1 - $px0 > 2 * $half} {
                    set x [expr {min(max($centre_x, $px0 + $half), $px1 - $half)}]
                } else {
                    set x [expr {($px0 + $px1) / 2.0}]
                }
                set y [expr {$py + $row_height / 2.0}]
                set cost [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$best eq "" || $cost < [lindex $best 2]} {
                    set best [list [expr {round($x)}] [expr {round($y)}] $cost]
                }
            }
            if {$best eq ""} {
                continue
            }
            lassign $best x y
            lappend sites [list $x $y [region_group_at $x $y]]
        }
    }
    return $sites
}

proc region_group_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return ""
}

proc tie_net {cluster index} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::kit(tie_low) 0]] \
        spare_${cluster}_tie_$index]
    set net [odb::dbNet_create $block spare_${cluster}_low_$index]
    [$tie findITerm [lindex $::kit(tie_low) 1]] connect $net
    return [list $tie $net]
}

# One cluster of the mix {master count ...} about a site, every input held low by the cluster's
# own tie cells, at most fanout pins a tie, outputs open. Gates and flops take separate ties, so
# that no flop hangs on a net that dont_touch holds. Returns the cells, the gates' tie nets and
# the flops' tie nets.
proc add_spare_cluster {cluster site mix fanout span} {
    set block [ord::get_db_block]
    lassign $site x y group
    set cells {}
    set gate_pins {}
    set flop_pins {}
    foreach {master_name count} $mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare mix: no master $master_name"
        }
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master \
                spare_${cluster}_[string map {sg13g2_ {}} $master_name]_$k]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    if {[is_flop $inst]} {
                        lappend flop_pins $iterm
                    } else {
                        lappend gate_pins $iterm
                    }
                }
            }
        }
    }

    set ties 0
    set gate_nets {}
    set flop_nets {}
    foreach kind {gate flop} {
        set pins [set ${kind}_pins]
        for {set start 0} {$start < [llength $pins]} {incr start $fanout} {
            lassign [tie_net $cluster $ties] tie net
            incr ties
            lappend cells $tie
            lappend ${kind}_nets $net
            foreach iterm [lrange $pins $start [expr {$start + $fanout - 1}]] {
                $iterm connect $net
            }
        }
    }

    # rows of about span um around the site, which detailed placement then legalizes
    set row_height [ord::microns_to_dbu $::kit(row_height)]
    set width [ord::microns_to_dbu $span]
    set left [expr {$x - $width / 2}]
    set cursor $left
    set level [expr {$y - $row_height}]
    foreach inst $cells {
        if {$cursor - $left > $width} {
            set cursor $left
            incr level $row_height
        }
        $inst setLocation $cursor $level
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
        # the legalizer keeps a group's cells inside its region and all others out
        if {$group ne ""} {
            $group addInst $inst
        }
    }
    return [list $cells $gate_nets $flop_nets]
}

proc cluster_centre {cells} {
    set x0 {}
    foreach inst $cells {
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# largest distance (um, x plus y) from a register to the centre of its nearest cluster, and that register
proc spare_reach {centres} {
    set worst 0
    set worst_register ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst]} {
            continue
        }
        lassign [location $inst] x y
        set nearest ""
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_register [$inst getName]
        }
    }
    return [list [ord::dbu_to_microns $worst] $worst_register]
}

proc cell_area_um2 {inst} {
    set master [$inst getMaster]
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# standard-cell area without fill, decap and the spares themselves
proc logic_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [is_spare $inst] || [cell_class [$inst getMaster]] in {filler decap}} {
            continue
        }
        set area [expr {$area + [cell_area_um2 $inst]}]
    }
    return $area
}

# Every spare that the list names must be there with its master, every input on a net that a
# spare tie drives and no output loaded. Returns their number, or stops with the faults.
proc check_spares {list_file} {
    set channel [open $list_file]
    set expected [split [string trim [read $channel]] "\n"]
    close $channel
    set block [ord::get_db_block]
    set faults {}
    foreach line $expected {
        lassign $line name master_name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name missing"
            continue
        }
        if {[[$inst getMaster] getName] ne $master_name} {
            lappend faults "$name is [[$inst getMaster] getName], was $master_name"
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    lappend faults "$name/[[$iterm getMTerm] getName] open"
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![is_spare [$driver getInst]] || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    lappend faults "$name/[[$iterm getMTerm] getName] not on a spare tie"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![string match sg13g2_tie* $master_name] \
                    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend faults "$name/[[$iterm getMTerm] getName] drives [[$net getName]]"
            }
        }
    }
    set extra [expr {[llength [spare_instances]] - [llength $expected]}]
    if {$extra != 0} {
        lappend faults "[llength [spare_instances]] spare instances against [llength $expected] made"
    }
    if {[llength $faults] > 0} {
        error "spares: [llength $faults] faults: [lrange $faults 0 9]"
    }
    return [llength $expected]
}
