proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] ne "CORE" || [regexp {^sg13g2_(s?dfr|sdfbb|s?lgcp|dl[hl])} [$master getName]]}]
}

# Groups of cells by the part of their name that the pattern's first bracket captures, each
# with the logic that only its own registers drive or are driven by. The flat netlist names
# only registers, clock gates and macros after their module, so the gates are found by tracing
# from them forward and back, up to the next register. Gates that two groups share join neither.
proc cone_groups {pattern} {
    set seeds {}
    set owner {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName] -> key]} {
            dict lappend seeds $key $inst
            dict set owner $inst $key
        }
    }
    set reached {}
    dict for {key insts} $seeds {
        foreach direction {forward back} {
            set frontier $insts
            set seen {}
            while {[llength $frontier] > 0} {
                set next {}
                foreach inst $frontier {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getSigType] ne "SIGNAL" || [set net [$iterm getNet]] eq "NULL"} {
                            continue
                        }
                        if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
                            continue
                        }
                        foreach other [$net getITerms] {
                            if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
                                continue
                            }
                            set cell [$other getInst]
                            if {[dict exists $owner $cell] || [dict exists $seen $cell] || [is_sequential $cell]} {
                                continue
                            }
                            dict set seen $cell 1
                            dict set reached $cell $key 1
                            lappend next $cell
                        }
                    }
                }
                set frontier $next
            }
        }
    }
    set groups $seeds
    dict for {cell keys} $reached {
        if {[dict size $keys] == 1} {
            dict lappend groups [lindex [dict keys $keys] 0] $cell
        }
    }
    return $groups
}

# An inclusive region keeps its cells inside its boxes and all other cells out
proc placement_region {name boxes insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    return [llength $insts]
}

proc remove_placement_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}
