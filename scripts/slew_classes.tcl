# usage (router shell): env LEVEL, LAYOUT, MODE, CORNER, SPEF; optional CONSTRAINTS (folder),
# BLOCK_LIB_DIR, LIMITS (transitions counted over, ns), COUNT (nets listed a class, default 5)
# The worst transition by net class, at the loads of each net: clock, the configuration broadcast,
# the scan enable's tree, scan data, the tie cells' nets (constant, which the router does not time)
# and other data nets with their length. A survey for the run records, not a check: it judges
# nothing and exits 1 only when it can't read its inputs.

source scripts/check_views.tcl
require_env {LEVEL LAYOUT MODE CORNER SPEF}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints/$level"}]
set limits [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : {0.4 0.75 1.0}}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 5}]
foreach file [list $::env(LAYOUT) $constraints/$mode.sdc $::env(SPEF)] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

read_corner_views $level [list $corner]
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc
read_spef $::env(SPEF)
set block [ord::get_db_block]

# the nets of the scan enable's tree and of the tie cells' trees, through buffers and inverters
proc tree_nets {net} {
    set nets [list [$net getName]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[tree_nets [$output getNet]]
            }
        }
    }
    return $nets
}

array set tree {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach name [tree_nets $scan_enable] {
    set tree($name) scan_enable
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach name [tree_nets [$iterm getNet]] {
                    set tree($name) constant
                }
            }
        }
    }
}

# class of a net, from its loads and its name
proc net_class {net loads} {
    if {[info exists ::tree([get_full_name $net])]} {
        return $::tree([get_full_name $net])
    }
    foreach pin $loads {
        if {[get_property $pin is_clock]} {
            return clock
        }
    }
    foreach pin $loads {
        if {[get_property $pin lib_pin_name] eq "SCE"} {
            return scan_enable
        }
    }
    foreach pin $loads {
        if {[get_property $pin lib_pin_name] eq "SCD"} {
            return scan_data
        }
    }
    set name [get_full_name $net]
    if {[string match *cfg* $name] || [string match *config* $name]} {
        return configuration
    }
    foreach pin $loads {
        if {[string match *cfg* [get_full_name $pin]]} {
            return configuration
        }
    }
    return data
}

proc net_length_um {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        return 0.0
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

array set rows {}
array set over {}
array set total {}
foreach net [get_nets *] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} {
        continue
    }
    set worst -1.0
    set worst_pin ""
    foreach pin $loads {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
    }
    if {$worst < 0} {
        continue
    }
    set class [net_class $net $loads]
    incr total($class)
    foreach limit $limits {
        if {$worst > $limit} {
            incr over($class,$limit)
        }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_cell [expr {[llength $driver] ? [get_property [get_cells -of_objects [lindex $driver 0]] ref_name] : "port"}]
    lappend rows($class) [list $worst [get_full_name $net] [get_full_name $worst_pin] $driver_cell [llength $loads]]
}

puts "$level $mode $corner: worst transition at the loads of each net, by class ([file tail $::env(SPEF)])"
set header [format "%-14s %6s %8s" class nets worst_ns]
foreach limit $limits {
    append header [format " %8s" ">$limit"]
}
puts $header
foreach class {clock configuration scan_enable scan_data constant data} {
    if {![info exists rows($class)]} {
        puts [format "%-14s %6d %8s" $class 0 -]
        continue
    }
    set rows($class) [lsort -real -decreasing -index 0 $rows($class)]
    set line [format "%-14s %6d %8.3f" $class $total($class) [lindex $rows($class) 0 0]]
    foreach limit $limits {
        append line [format " %8d" [expr {[info exists over($class,$limit)] ? $over($class,$limit) : 0}]]
    }
    puts $line
}
foreach class {clock configuration scan_enable scan_data constant data} {
    if {![info exists rows($class)]} {
        continue
    }
    puts "worst $class nets:"
    foreach row [lrange $rows($class) 0 [expr {$count - 1}]] {
        lassign $row slew net pin driver fanout
        puts [format "  %.3f ns  %s (driver %s, %d loads, %.0f um) at %s" $slew $net $driver $fanout [net_length_um $net] $pin]
    }
}
