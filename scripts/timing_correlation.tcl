# usage (router shell): env LAYOUT, MODE, PARASITICS, SLACKS (written)
# PARASITICS is nominal (the router's extraction with the kit's rules, the same at both corners, as
# the routed repair timed until now), scaled (the same with sign-off's via resistances and corner
# scales), signoff (extract_corners) or a folder of slow.spef and fast.spef.
# SLACKS gets the worst slack of every endpoint: side, corner, pin, slack in ns.

source flow/lib/kit.tcl
foreach setting {LAYOUT MODE PARASITICS SLACKS} {
    if {![info exists ::env($setting)]} {
        error "set $setting"
    }
}
set ::design prach_top
set ::level(blocks) {}
source flow/prach_top/setup.tcl
file mkdir [file dirname $::env(SLACKS)]
set name [file rootname $::env(SLACKS)]
set spef $name.spef

read_kit_liberty
read_db $::env(LAYOUT)

# parasitics first, as sign-off does, since the port delays take their reference pins from the tree
switch $::env(PARASITICS) {
    nominal {
        extract_parasitics -ext_model_file $::kit(rcx)
        write_spef $spef
        read_spef $spef
    }
    scaled {
        set_via_resistance
        extract_parasitics -ext_model_file $::kit(rcx)
        write_spef $spef
        read_corner_spef $spef
    }
    signoff {
        extract_corners $name
    }
    default {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(PARASITICS)/$corner.spef
        }
    }
}

set ::clock_tree_built 1
read_sdc constraints/prach_top/$::env(MODE).sdc

set report [open $::env(SLACKS) w]
foreach side {max min} {
    foreach corner {slow fast} {
        array unset worst
        foreach end [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000] {
            set pin [get_full_name [$end pin]]
            set slack [expr {[$end slack] * 1e9}]
            if {![info exists worst($pin)] || $slack < $worst($pin)} {
                set worst($pin) $slack
            }
        }
        foreach pin [lsort [array names worst]] {
            puts $report [format "%s\t%s\t%s\t%.4f" $side $corner $pin $worst($pin)]
        }
    }
}
close $report
