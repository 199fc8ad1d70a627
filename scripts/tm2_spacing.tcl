# usage (router shell): env LAYOUT (the top's database)
# Shapes that touch or overlap are one polygon and are not a pair. Signal wires are not read,
# because the top routes signals no higher than TopMetal1 and sign-off holds it to that.

if {![info exists ::env(LAYOUT)] || ![file exists $::env(LAYOUT)]} {
    error "no database: set LAYOUT"
}
set wide_um 5.0
set run_um 50.0
set space_um 5.0
set layer_name TopMetal2

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set shapes {}

# supply wires and vias
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach part [$box getViaBoxes] {
                    if {[[$part getTechLayer] getName] eq $layer_name} {
                        lappend shapes [list [$part xMin] [$part yMin] [$part xMax] [$part yMax] "[$net getName] via"]
                    }
                }
            } elseif {[[$box getTechLayer] getName] eq $layer_name} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "[$net getName] [string tolower [$box getWireShapeType]]"]
            }
        }
    }
}

# block pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $layer_name} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$bterm getName]"]
            }
        }
    }
}

# masters' pins and obstructions, mirrored as placed
proc placed_box {inst shape} {
    set box [$inst getBBox]
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    switch [$inst getOrient] {
        R0 { return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]] }
        MX { return [list [expr {[$box xMin] + $x0}] [expr {[$box yMax] - $y1}] [expr {[$box xMin] + $x1}] [expr {[$box yMax] - $y0}]] }
        MY { return [list [expr {[$box xMax] - $x1}] [expr {[$box yMin] + $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMin] + $y1}]] }
        R180 { return [list [expr {[$box xMax] - $x1}] [expr {[$box yMax] - $y1}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]] }
        default { error "[$inst getName]: orientation [$inst getOrient] is not handled" }
    }
}
set masters_with_layer {}
foreach master [[$block getDataBase] getLibs] {
    foreach cell [$master getMasters] {
        set boxes {}
        foreach obstruction [$cell getObstructions] {
            if {[[$obstruction getTechLayer] getName] eq $layer_name} {
                lappend boxes [list $obstruction "obstruction"]
            }
        }
        foreach mterm [$cell getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer_name} {
                        lappend boxes [list $shape "pin [$mterm getName]"]
                    }
                }
            }
        }
        if {[llength $boxes]} {
            dict set masters_with_layer [$cell getName] $boxes
        }
    }
}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $masters_with_layer $name]} {
        foreach entry [dict get $masters_with_layer $name] {
            lassign $entry shape what
            lappend shapes [list {*}[placed_box $inst $shape] "[$inst getName] $what"]
        }
    }
}

set count [llength $shapes]
puts "$layer_name shapes: $count (masters with $layer_name: [llength [dict keys $masters_with_layer]])"
if {$count == 0} {
    error "no $layer_name shape in $::env(LAYOUT)"
}

# candidates by bins of 100 um, each shape widened by the spacing
set bin [expr {round(100 * $dbu)}]
set reach [expr {round(4 * $space_um * $dbu)}]
array set bins {}
set index 0
foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
        for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
            lappend bins($bx,$by) $index
        }
    }
    incr index
}

# spacing and run of each pair that faces along x or along y
set pairs 0
set worst {}
set worst_space 1e9
set violations 0
set examples {}
array set seen {}
foreach key [array names bins] {
    set members $bins($key)
    set size [llength $members]
    for {set i 0} {$i < $size} {incr i} {
        set a [lindex $members $i]
        lassign [lindex $shapes $a] ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
            set b [lindex $members $j]
            if {[info exists seen($a,$b)]} {
                continue
            }
            set seen($a,$b) 1
            lassign [lindex $shapes $b] bx0 by0 bx1 by1
            set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
            if {$run_x >= 0 && $run_y >= 0} {
                continue
            }
            if {$run_x > 0} {
                set space [expr {-$run_y}]
                set run $run_x
                set width [expr {max($ay1 - $ay0, $by1 - $by0)}]
            } elseif {$run_y > 0} {
                set space [expr {-$run_x}]
                set run $run_y
                set width [expr {max($ax1 - $ax0, $bx1 - $bx0)}]
            } else {
                continue
            }
            if {$width <= $wide_um * $dbu || $run <= $run_um * $dbu} {
                continue
            }
            incr pairs
            if {$space < $worst_space} {
                set worst_space $space
                set worst [list $a $b $run $width]
            }
            if {$space < $space_um * $dbu} {
                incr violations
                if {[llength $examples] < 10} {
                    lappend examples [format "  %.2f um apart over %.2f um: %s at (%.2f %.2f %.2f %.2f) and %s at (%.2f %.2f %.2f %.2f)" \
                        [expr {$space / $dbu}] [expr {$run / $dbu}] \
                        [lindex $shapes $a 4] {*}[lmap v [lrange [lindex $shapes $a] 0 3] {expr {$v / $dbu}}] \
                        [lindex $shapes $b 4] {*}[lmap v [lrange [lindex $shapes $b] 0 3] {expr {$v / $dbu}}]]
                }
            }
        }
    }
}

if {$pairs == 0} {
    puts "FAIL tm2_spacing: no pair of wide $layer_name shapes that run side by side within $space_um um was found, so nothing was measured"
    exit 1
}
lassign $worst a b run width
puts [format "pairs wider than %.1f um running over %.1f um and within reach: %d" $wide_um $run_um $pairs]
puts [format "worst: %.3f um apart over %.2f um (width %.2f um): %s and %s" \
    [expr {$worst_space / $dbu}] [expr {$run / $dbu}] [expr {$width / $dbu}] [lindex $shapes $a 4] [lindex $shapes $b 4]]
if {$violations} {
    puts "pairs under $space_um um: $violations"
    puts [join $examples "\n"]
    puts "FAIL tm2_spacing"
    exit 1
}
puts "PASS tm2_spacing"
