set_routing_layers -signal $::level(min_layer)-$::level(max_layer)
set block [ord::get_db_block]

# SRAM clock pins come off the net while the register tree is built, and go back on an early branch
set banks [instances_of $::kit(sram)]
set clock_net [[$block findBTerm clk] getNet]
foreach bank $banks {
    foreach pin $::level(sram_clock_pins) {
        [$bank findITerm $pin] disconnect
    }
}

clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -max_skew 0.15
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# The SRAMs' inputs need about 1 ns of hold at the slow corner and their read data arrive 6.5 ns
# after the clock, so their clock pins lead the registers by sram_clock_lead. Each bank gets one
# buffer at its pin edge, fed from the tree net whose arrival leaves room for that buffer.
proc rise_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc tree_taps {clock_net} {
    set taps [list [list $clock_net 0.0]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]] || [[$inst getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} {
            continue
        }
        set output [$inst findITerm X]
        lappend taps [list [$output getNet] [rise_arrival [$inst getName]/X]]
    }
    return $taps
}

proc nearest_tap {taps target} {
    set best ""
    foreach tap $taps {
        set gap [expr {abs([lindex $tap 1] - $target)}]
        if {$best eq "" || $gap < $best_gap} {
            set best [lindex $tap 0]
            set best_gap $gap
        }
    }
    return $best
}

set register_arrival [mean_clock_arrival clk_core slow]
set target [expr {$register_arrival - $::level(sram_clock_lead)}]
set taps [tree_taps $clock_net]
set sram_buffers {}
foreach bank $banks {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "[$bank getName]_clock"]
    set branch [odb::dbNet_create $block "[$bank getName]_clock"]
    [$buffer findITerm A] connect [nearest_tap $taps [expr {$target - 0.25}]]
    [$buffer findITerm X] connect $branch
    foreach pin $::level(sram_clock_pins) {
        [$bank findITerm $pin] connect $branch
    }
    set location [[$bank findITerm A_CLK] getBBox]
    $buffer setLocation [$location xMin] [expr {[$bank getOrient] eq "R0" ? [$location yMin] - 4000 : [$location yMax] + 4000}]
    $buffer setPlacementStatus PLACED
    lappend sram_buffers $bank $buffer
}
global_connect
detailed_placement
estimate_parasitics -placement

# once placed, each branch's own delay picks its tap again
foreach {bank buffer} $sram_buffers {
    set input [$buffer findITerm A]
    set branch_delay [expr {[rise_arrival [$bank getName]/A_CLK] - [rise_arrival [$buffer getName]/A]}]
    set tap [nearest_tap $taps [expr {$target - $branch_delay}]]
    if {$tap ne [$input getNet]} {
        $input disconnect
        $input connect $tap
    }
}
estimate_parasitics -placement

foreach bank $banks {
    puts [format "%s: clock at %.3f ns, registers at %.3f ns, lead %.3f ns" [$bank getName] \
        [rise_arrival [$bank getName]/A_CLK] $register_arrival \
        [expr {$register_arrival - [rise_arrival [$bank getName]/A_CLK]}]]
}

repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::level(hold_margin)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
