# usage (router shell): env TOP_LAYOUT, BLOCK, OUT

foreach name {TOP_LAYOUT BLOCK OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
if {![file exists $::env(TOP_LAYOUT)]} {
    error "no top database $::env(TOP_LAYOUT)"
}
set out $::env(OUT)
file mkdir $out
set supply {VDD 1.2 VSS 0.0}
if {[info exists ::env(SUPPLY_VOLTS)]} {
    dict set supply VDD $::env(SUPPLY_VOLTS)
}

read_db $::env(TOP_LAYOUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# a master's box in the top's coordinates
proc to_top {inst x0 y0 x1 y1} {
    set box [$inst getBBox]
    set west [$box xMin]
    set south [$box yMin]
    set east [$box xMax]
    set north [$box yMax]
    switch [$inst getOrient] {
        R0 { return [list [expr {$west + $x0}] [expr {$south + $y0}] [expr {$west + $x1}] [expr {$south + $y1}]] }
        MX { return [list [expr {$west + $x0}] [expr {$north - $y1}] [expr {$west + $x1}] [expr {$north - $y0}]] }
        MY { return [list [expr {$east - $x1}] [expr {$south + $y0}] [expr {$east - $x0}] [expr {$south + $y1}]] }
        R180 { return [list [expr {$east - $x1}] [expr {$north - $y1}] [expr {$east - $x0}] [expr {$north - $y0}]] }
        default { error "[$inst getName]: orientation [$inst getOrient] is not handled" }
    }
}

proc to_block {inst x y} {
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 { return [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]] }
        MX { return [list [expr {$x - [$box xMin]}] [expr {[$box yMax] - $y}]] }
        MY { return [list [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}]] }
        R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
    }
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

# straps and their vias down to TopMetal1
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BLOCK)} {
        lappend partitions $inst
    }
}
if {[llength $partitions] == 0} {
    error "no instance of $::env(BLOCK) in $::env(TOP_LAYOUT)"
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

foreach net_name [dict keys $supply] {
    set straps($net_name) {}
    set vias($net_name) {}
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name in the top"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach cut [$box getViaBoxes] {
                    if {[[$cut getTechLayer] getName] eq "TopVia2"} {
                        lappend vias($net_name) [list [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]]
                    }
                }
            } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $straps($net_name)] == 0} {
        error "no TopMetal2 strap on $net_name"
    }
}

# crossings with at least one cut of TopVia2
set table [open $out/crossings.csv w]
puts $table "instance,net,x_block_um,y_block_um,x_top_um,y_top_um,width_um,height_um,cuts"
array set points {}
foreach inst $partitions {
    set instance [$inst getName]
    foreach mterm [[$inst getMaster] getMTerms] {
        set net_name [$mterm getName]
        if {[$mterm getSigType] ni {POWER GROUND} || ![dict exists $supply $net_name]} {
            continue
        }
        set points($instance,$net_name) {}
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
                    continue
                }
                set pin [to_top $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                foreach strap $straps($net_name) {
                    set crossing [overlap $pin $strap]
                    if {$crossing eq ""} {
                        continue
                    }
                    set cuts 0
                    foreach cut $vias($net_name) {
                        if {[overlap $crossing $cut] ne ""} {
                            incr cuts
                        }
                    }
                    lassign $crossing x0 y0 x1 y1
                    set x [expr {($x0 + $x1) / 2.0}]
                    set y [expr {($y0 + $y1) / 2.0}]
                    lassign [to_block $inst $x $y] bx by
                    set width [expr {($x1 - $x0) / $dbu}]
                    set height [expr {($y1 - $y0) / $dbu}]
                    puts $table [format "%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%d" $instance $net_name \
                        [expr {$bx / $dbu}] [expr {$by / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] $width $height $cuts]
                    if {$cuts > 0} {
                        lappend points($instance,$net_name) [list [format %.3f [expr {$bx / $dbu}]] [format %.3f [expr {$by / $dbu}]] \
                            [format %.3f [expr {min($width, $height)}]]]
                    }
                }
            }
        }
    }
}
close $table

# one set of sources serves every copy only where the copies agree; otherwise the points that
# all copies share are kept, because a source that one copy lacks would hide its drop
set toml [open $out/$::env(BLOCK).sources.toml w]
puts $toml "\[power\]"
set status 0
foreach net_name [dict keys $supply] {
    set first [lsort [set points([[lindex $partitions 0] getName],$net_name)]]
    set common $first
    foreach inst [lrange $partitions 1 end] {
        set these [lsort $points([$inst getName],$net_name)]
        if {$these ne $first} {
            puts "note: $net_name crossings of [$inst getName] differ from [[lindex $partitions 0] getName]"
        }
        set kept {}
        foreach point $common {
            if {$point in $these} {
                lappend kept $point
            }
        }
        set common $kept
    }
    foreach inst $partitions {
        puts [format "%s %s: %d crossings with vias" [$inst getName] $net_name [llength $points([$inst getName],$net_name)]]
    }
    if {[llength $common] == 0} {
        puts "FAIL $net_name: no crossing with vias common to every copy"
        set status 1
        continue
    }
    set vsrc [open $out/$::env(BLOCK).$net_name.vsrc w]
    set entries {}
    foreach point $common {
        lassign $point x y size
        puts $vsrc "$x, $y, $size, [dict get $supply $net_name]"
        lappend entries "\[\"TopMetal1\", $x, $y\]"
    }
    close $vsrc
    puts $toml "sources.$net_name = \[[join $entries {, }]\]"
    puts "$::env(BLOCK) $net_name: [llength $common] sources in $out/$::env(BLOCK).$net_name.vsrc"
}
close $toml
exit $status
