set_routing_layers -signal $::level(min_layer)-$::level(max_layer) -clock $::level(clock_layers)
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

# The SRAMs' inputs need about 1 ns of hold at the slow corner and 0.4 ns at the fast one, and their
# read data arrive 6.5 ns after the clock, so their clock pins lead the registers. Each bank has
# its own buffer at the clock pin, driving its pins straight on the tree's layers. Taps on the
# register tree loaded it and slowed the registers, and a shared branch with a buffer at each bank
# left a lead of 0.25 ns at the fast corner, where the wire does not speed up with the cells, so
# that 670 delay cells held the SRAM inputs.
proc rise_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc bank_lead {bank} {
    return [expr {[mean_clock_arrival clk_core slow] - [rise_arrival [$bank getName]/A_CLK]}]
}

set clock_pin [[lindex [$clock_net getBTerms] 0] getBBox]
set master [[ord::get_db] findMaster $::level(sram_clock_buffer)]
set sram_root [odb::dbInst_create $block $master sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$sram_root findITerm A] connect $clock_net
[$sram_root findITerm X] connect $sram_net
$sram_root setLocation [$clock_pin xMin] [expr {[$clock_pin yMax] + 8000}]
$sram_root setPlacementStatus PLACED
set offset 12000
foreach bank $banks {
    set buffer [odb::dbInst_create $block $master "[$bank getName]_clock_buffer"]
    set branch [odb::dbNet_create $block "[$bank getName]_clock"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $sram_net
    [$buffer findITerm X] connect $branch
    foreach pin $::level(sram_clock_pins) {
        [$bank findITerm $pin] connect $branch
    }
    $buffer setLocation [$clock_pin xMin] [expr {[$clock_pin yMax] + $offset}]
    $buffer setPlacementStatus PLACED
    incr offset 4000
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach bank $banks {
    puts [format "%s: clock at %.3f ns, registers at %.3f ns, lead %.3f ns" [$bank getName] \
        [rise_arrival [$bank getName]/A_CLK] [mean_clock_arrival clk_core slow] [bank_lead $bank]]
}

# Hold waits for global routing: placement parasitics misjudge the SRAM branches by up to
# 0.8 ns, and hold cells on their inputs came out up to 1 ns too long.
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
