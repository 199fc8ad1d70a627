# usage (router shell): env LEVEL, LAYOUT, MODE, CORNER; optional CONSTRAINTS (folder),
# SPEF (parasitics of this corner), BLOCK_LIB_DIR
# Slew at every pin of the clock network against the constraints' set_max_transition -clock_path.

source scripts/check_views.tcl
require_env {LEVEL LAYOUT MODE CORNER}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints/$level"}]
foreach file [list $::env(LAYOUT) $constraints/$mode.sdc] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

read_corner_views $level [list $corner]
read_db $::env(LAYOUT)

# the constraints' slew limits are recorded as they are read, nested files included
set ::slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    lappend ::slew_limits $args
    sdc_set_max_transition {*}$args
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
        error "missing $::env(SPEF)"
    }
    set ::clock_tree_built 1
    read_sdc $constraints/$mode.sdc
    read_spef $::env(SPEF)
    set parasitics "extracted, propagated clocks"
} else {
    read_sdc $constraints/$mode.sdc
    source $::kit(rc)
    estimate_parasitics -placement
    set parasitics "estimated from placement, ideal clocks (no tree yet)"
}

# limits on clock paths, by clock
set limits {}
foreach arguments $::slew_limits {
    if {"-clock_path" ni $arguments} {
        continue
    }
    set value ""
    set objects {}
    foreach word $arguments {
        if {[string is double -strict $word] && $value eq ""} {
            set value $word
        } elseif {![string match -* $word]} {
            lappend objects {*}$word
        }
    }
    foreach clock $objects {
        set name [get_name $clock]
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
            dict set limits $name $value
        }
    }
}

# every pin of the clock network, with its worst slew
set pins [get_pins -hierarchical -filter "is_clock" *]
set worst_slew -1.0
set worst_pin ""
set over {}
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        continue
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $limits $name] && $slew > [dict get $limits $name]} {
            lappend over [list [get_full_name $pin] $name $slew [dict get $limits $name]]
            break
        }
    }
}
if {[llength $pins] == 0} {
    puts "FAIL clock_slew $mode $corner: no clock network pin found"
    exit 1
}

puts "$level $mode $corner: [llength $pins] clock network pins, parasitics $parasitics"
puts [format "worst clock pin slew %.3f ns at %s" $worst_slew $worst_pin]
if {[dict size $limits] == 0} {
    puts "FAIL clock_slew $mode $corner: the constraints set no set_max_transition -clock_path, so no pin is judged"
    exit 1
}
puts "limits: $limits"
if {[llength $over]} {
    foreach item [lrange [lsort -real -decreasing -index 2 $over] 0 9] {
        lassign $item pin clock slew limit
        puts [format "  %s (%s): %.3f ns over %.3f" $pin $clock $slew $limit]
    }
    puts "FAIL clock_slew $mode $corner: [llength $over] pins over the limit"
    exit 1
}
puts "PASS clock_slew $mode $corner"
