# usage (router shell): env LAYOUT, LEVEL; optional HOLD_NAMES, HOLD_MASTERS, SPARE_NAMES (patterns)

foreach name {LAYOUT LEVEL} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
if {![file exists $::env(LAYOUT)]} {
    error "no database $::env(LAYOUT)"
}
set limit_pct 2.0
set hold_names [expr {[info exists ::env(HOLD_NAMES)] ? $::env(HOLD_NAMES) : {hold*}}]
set hold_masters [expr {[info exists ::env(HOLD_MASTERS)] ? $::env(HOLD_MASTERS) : {sg13g2_dlygate* sg13g2_dly*}}]
set spare_names [expr {[info exists ::env(SPARE_NAMES)] ? $::env(SPARE_NAMES) : {spare_*}}]
set level $::env(LEVEL)

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}]
}

# cells that pass a signal straight on
proc is_buffer {inst} {
    return [matches [[$inst getMaster] getName] {sg13g2_buf* sg13g2_inv* sg13g2_dly*}]
}

# A cell with every input on a tie and no load is a spare, whatever its name says.
proc looks_spare {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return 0
            }
        } elseif {[$iterm isInputSignal]} {
            incr inputs
            if {$net eq "NULL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                return 0
            }
        }
    }
    return [expr {$inputs > 0}]
}

# standard cells only: partitions, SRAMs, filler and decap are not cell area, and the spares are
# counted apart
set total 0.0
set hold_cells {}
set spares 0
set spare_area 0.0
set misnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [matches [$master getName] {sg13g2_fill* sg13g2_decap*}]} {
        continue
    }
    set is_hold [expr {[matches [$inst getName] $::hold_names] || [matches [$master getName] $::hold_masters]}]
    if {[matches [$inst getName] $::spare_names]} {
        if {$is_hold} {
            lappend misnamed [$inst getName]
        }
        incr spares
        set spare_area [expr {$spare_area + [area_of $inst]}]
        continue
    }
    set total [expr {$total + [area_of $inst]}]
    if {$is_hold} {
        if {[looks_spare $inst]} {
            lappend misnamed [$inst getName]
        }
        lappend hold_cells $inst
    }
}
if {$total == 0.0} {
    error "no standard cells in $::env(LAYOUT)"
}

# endpoints: pins that are not the input of a buffer, followed through buffers
proc endpoints {inst} {
    set found {}
    set queue [list $inst]
    array set visited {}
    while {[llength $queue] && [llength $found] < 200} {
        set queue [lassign $queue current]
        if {[info exists visited([$current getName])]} {
            continue
        }
        set visited([$current getName]) 1
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set load_inst [$load getInst]
                if {[is_buffer $load_inst]} {
                    lappend queue $load_inst
                } else {
                    lappend found [list inst $load_inst [[$load getMTerm] getName]]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend found [list port [$bterm getName] ""]
            }
        }
    }
    return $found
}

# start: the driver ahead of the chain of buffers
proc start_of {inst} {
    set current $inst
    for {set depth 0} {$depth < 100} {incr depth} {
        set input ""
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            return [list none "" ""]
        }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName] ""]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none "" ""]
        }
        set driver_inst [$driver getInst]
        if {![is_buffer $driver_inst]} {
            return [list inst $driver_inst [[$driver getMTerm] getName]]
        }
        set current $driver_inst
    }
    return [list none "" ""]
}

proc is_block {inst} {
    return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

# the plan's sources of hold cells
proc source_of {level inst} {
    set ends [endpoints $inst]
    lassign [start_of $inst] start_kind start_object start_pin
    set start_block [expr {$start_kind eq "inst" && [is_block $start_object] && ![string match RM_* [[$start_object getMaster] getName]]}]
    set start_port [expr {$start_kind eq "port"}]
    set sram_bist 0
    set sram 0
    set scan 0
    set handover 0
    set port_end 0
    set block_end 0
    foreach end $ends {
        lassign $end kind object pin
        if {$kind eq "port"} {
            set port_end 1
            if {[string match scan_out* $object]} {
                set handover 1
            }
            continue
        }
        set master [[$object getMaster] getName]
        if {[string match RM_* $master]} {
            if {[string match A_BIST* $pin]} {
                set sram_bist 1
            } else {
                set sram 1
            }
        } elseif {[is_block $object]} {
            set block_end 1
            if {[string match scan_in* $pin]} {
                set handover 1
            }
        } elseif {$pin eq "SCD"} {
            set scan 1
        }
    }
    if {$sram_bist} {
        return "SRAM BIST inputs"
    }
    if {$sram} {
        return "SRAM data and address inputs"
    }
    if {$scan || $handover} {
        if {$handover || ($start_port && [string match scan_in* $start_object]) || ($start_block && [string match scan_out* $start_pin])} {
            return "scan hand-over between groups"
        }
        return "scan shift within a group"
    }
    if {$level eq "prach_top"} {
        if {$start_block || $block_end} {
            return "paths across the partition boundary"
        }
        if {$start_port || $port_end} {
            return "ports"
        }
    } elseif {$start_port || $port_end} {
        return "paths across the partition boundary"
    }
    return "other"
}

array set area {}
array set count {}
set hold_area 0.0
foreach inst $hold_cells {
    set source [source_of $level $inst]
    set cell_area [area_of $inst]
    set area($source) [expr {[info exists area($source)] ? $area($source) + $cell_area : $cell_area}]
    incr count($source)
    set hold_area [expr {$hold_area + $cell_area}]
}

set pct [expr {100.0 * $hold_area / $total}]
puts "$level: [llength $hold_cells] hold cells (instances $hold_names, masters $hold_masters)"
puts [format "%-38s %6s %10s %7s" source cells area_um2 pct]
foreach source [lsort [array names area]] {
    puts [format "%-38s %6d %10.1f %7.3f" $source $count($source) $area($source) [expr {100.0 * $area($source) / $total}]]
}
puts [format "%-38s %6d %10.1f %7.3f" total [llength $hold_cells] $hold_area $pct]
puts [format "%-38s %6d %10.1f %7.3f" "spares (not hold cells)" $spares $spare_area [expr {100.0 * $spare_area / $total}]]
puts [format "cell area %.0f um2 without the spares, limit %.1f%% (%.0f um2)" $total $limit_pct [expr {$total * $limit_pct / 100.0}]]
puts "by mode and corner: the database does not record for which mode or corner a cell was inserted; the total holds in every mode at both corners"
if {[llength $misnamed] > 0} {
    puts "FAIL hold_area: [llength $misnamed] cells named both as spares and as hold cells, or hold cells with tied inputs and no load: [lrange $misnamed 0 4]"
    exit 1
}
if {$spares == 0} {
    puts "FAIL hold_area: no spare cells ($spare_names) in $::env(LAYOUT)"
    exit 1
}
if {$pct >= $limit_pct} {
    puts "FAIL hold_area: [format %.3f $pct]% of cell area"
    exit 1
}
puts "PASS hold_area: [format %.3f $pct]% of cell area"
