set_routing_layers -signal $::level(min_layer)-$::level(max_layer)
set block [ord::get_db_block]

# SRAM clock pins come off the net while the register tree is built, and go back on an early branch
set banks [instances_of $::kit(sram)]
foreach bank $banks {
    foreach pin $::level(sram_clock_pins) {
        [$bank findITerm $pin] disconnect
    }
}

# One build from the clock ports: the clock muxes are gates of each port's tree, and the tree
# builder balances the branches behind them, the partitions' with the insertion delay of their
# views. Without that delay it spread the core registers over 2.5 ns.
set tree_options {}
if {[llength [info procs clock_tree_options]] > 0} {
    set tree_options [clock_tree_options]
}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -max_skew 0.15 {*}$tree_options
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
size_clock_leaves $::level(clock_leaf_aim) $::level(clock_leaf_drives)

source flow/lib/balance.tcl

# the top's registers to the partitions' mean register arrival
set partition_target [partition_mean [partition_arrivals]]
set delays [delay_root u_clock_core.u_mux clk_core $partition_target core_clock_delay]

# The chain's last cell drives the band's tree and, below, the four SRAM branches along the SRAM
# row. As a buf_8 it took 670 fF at 0.54 ns of slew (slow), so it is sized up and the chain
# balanced again.
set root_driver [$block findInst u_clock_core.u_mux]
while 1 {
    set loads {}
    foreach iterm [[[$root_driver findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match core_clock_delay* [[lindex $loads 0] getName]]} break
    set root_driver [lindex $loads 0]
}
if {[[$root_driver getMaster] getName] eq $::level(clock_buffer_cell)} {
    $root_driver swapMaster [[ord::get_db] findMaster $::level(clock_root_cell)]
    estimate_parasitics -placement
    incr delays [delay_root u_clock_core.u_mux clk_core $partition_target core_clock_delay_balance]
}
detailed_placement
estimate_parasitics -placement
report_balance "after $delays delay cells"
set register_arrival [mean_clock_arrival clk_core slow]

# The SRAMs' inputs need about 1 ns of hold at the slow corner and their read data arrive 6.5 ns
# after the clock, so their clock pins lead the registers by sram_clock_lead. Each bank gets one
# buffer at its pin edge, fed from the nearest net of the core tree whose arrival leaves room for
# that buffer and its wire.
proc core_tree_nets {root_net} {
    set nets [list $root_net]
    set found {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

proc distance {point iterm} {
    set box [$iterm getBBox]
    return [expr {abs([lindex $point 0] - ([$box xMin] + [$box xMax]) / 2) + abs([lindex $point 1] - ([$box yMin] + [$box yMax]) / 2)}]
}

set root_net [[[$block findInst u_clock_core.u_mux] findITerm X] getNet]
set taps {}
foreach net [core_tree_nets $root_net] {
    set driver [$net getFirstOutput]
    set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    lappend taps [list $net [rise_arrival $name] [location [$driver getInst]]]
}
set target [expr {$register_arrival - $::level(sram_clock_lead) - $::level(sram_branch_delay)}]
foreach bank $banks {
    set pin [$bank findITerm A_CLK]
    set best ""
    foreach tap $taps {
        lassign $tap net arrival point
        if {$arrival > $target + 0.05} {
            continue
        }
        set cost [expr {[ord::dbu_to_microns [distance $point $pin]] / 1000.0 + 2.0 * ($target - $arrival)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "[$bank getName]_clock_buffer"]
    set branch [odb::dbNet_create $block "[$bank getName]_clock"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $branch
    foreach pin_name $::level(sram_clock_pins) {
        [$bank findITerm $pin_name] connect $branch
    }
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - 4000}]
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach bank $banks {
    set name [$bank getName]
    puts [format "%s: clock at %.3f ns, registers at %.3f ns, lead %.3f ns" $name \
        [rise_arrival $name/A_CLK] $register_arrival [expr {$register_arrival - [rise_arrival $name/A_CLK]}]]
}

# setup first, then hold at the fast corner with margin for the SRAM inputs
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::level(hold_margin)

# Hold of the scan data pins in shift mode, where chains hop between branches of the tree and
# between the core and APB trees. Only the scan data pins are repaired here: delay on the other
# ends in shift mode would be delay on function paths.
read_sdc [file join [file dirname $::env(SDC)] shift.sdc]
set_false_path -hold -to [get_pins -hierarchical */D]
set_false_path -hold -to [get_pins {u_branch*/* *u_macro/*}]
set_false_path -hold -to [all_outputs]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::level(shift_hold_margin)
read_sdc $::env(SDC)
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
