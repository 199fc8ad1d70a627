set_routing_layers -signal $::level(min_layer)-$::level(max_layer)
set block [ord::get_db_block]

# first placement, for the stitch only
global_placement -density 0.70

# the top's segment of each chain follows u_branch3's and ends on a flop with a reset
set last_partition [$block findInst u_branch3]
set heads {}
set tails {}
for {set i 0} {$i < $::level(scan_chains)} {incr i} {
    lappend heads [[$last_partition findITerm "scan_out\[$i\]"] getNet]
    lappend tails [$block findBTerm "scan_out\[$i\]"]
}
puts "scan chains: [stitch_scan_chains $heads $tails $::level(sync_first_stage) 1]"

# A link from the last partition that kept a port's name reads as a second driver of that port in
# a netlist written from the DEF.
set index 0
foreach head $heads {
    if {[llength [$head getBTerms]] == 0 && [$block findBTerm [$head getName]] ne "NULL"} {
        $head rename "scan_link_$index"
    }
    incr index
}

global_placement -timing_driven -density 0.70 -incremental

# The core and partition clock muxes go beside the clock pin in the middle of the south edge, so
# that every tree starts there; the placer would pull them west to the shift clock generator.
set pin_box [[$block findBTerm clk_core] getBBox]
set x [expr {[$pin_box xMin] - [ord::microns_to_dbu 20]}]
set y [expr {[$pin_box yMax] + [ord::microns_to_dbu 20]}]
foreach name {u_clock_core u_clock_branch0 u_clock_branch1 u_clock_branch2 u_clock_branch3} {
    set mux [$block findInst $name.u_mux]
    $mux setLocation $x $y
    set x [expr {$x + [ord::microns_to_dbu 10]}]
}
estimate_parasitics -placement
buffer_ports

# The branch links run straight from the north ports into the partition below them, where no rows
# lie, so a port buffer would sit in a channel and draw each link down and back up. Their buffers
# come out again, and the nets are kept from later repairs for the same reason: the partition
# registers the links on both sides.
set bypassed 0
foreach bterm [$block getBTerms] {
    if {![string match $::level(direct_ports) [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            continue
        }
        set inner [[$buffer findITerm [expr {[$iterm isInputSignal] ? "X" : "A"}]] getNet]
        foreach pin [$inner getITerms] {
            if {[$pin getInst] ne $buffer} {
                $pin disconnect
                $pin connect $net
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $inner
        incr bypassed
    }
    $net setDoNotTouch 1
}
puts "port buffers taken out of the branch links: $bypassed"

# The configuration, BIST and compare buses run up to 3.6 mm along the band. Buffered only for slew
# they were strung with weak repair cells and missed setup by up to 0.25 ns at sign-off.
repair_design -max_wire_length $::level(max_wire_length)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

write_verilog $::out/place.v
