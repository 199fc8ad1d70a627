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

# The tree builder groups sinks by distance and does not see that the banks wall the channels off:
# in run 4 its branches ran from the upper channel into the north band and from the lower channel
# to lane 1, straight over a bank in its sums, 1 to 1.5 mm round through the column once routed, so
# that at sign-off the input buffer's registers came 0.12 ns after the mean. The north band gets its
# own buffer in the column at its height, with a tree of its own behind it, which the register
# tree then reaches up the column. The buffer's name differs from its net's, which a netlist needs.
set top_bank_south 0.0
set bank_east 0.0
foreach bank $banks {
    set box [$bank getBBox]
    set top_bank_south [expr {max($top_bank_south, [ord::dbu_to_microns [$box yMin]])}]
    set bank_east [expr {max($bank_east, [ord::dbu_to_microns [$box xMax]])}]
}
set north_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::level(north_clock_buffer)] clock_north_buffer]
set north_net [odb::dbNet_create $block clock_north]
$north_net setSigType CLOCK
set north_sinks 0
set north_y 0.0
foreach iterm [$clock_net getITerms] {
    lassign [location [$iterm getInst]] x y
    if {[ord::dbu_to_microns $y] >= $top_bank_south} {
        $iterm disconnect
        $iterm connect $north_net
        incr north_sinks
        set north_y [expr {$north_y + [ord::dbu_to_microns $y]}]
    }
}
[$north_buffer findITerm A] connect $clock_net
[$north_buffer findITerm X] connect $north_net
set north_x [expr {ceil(($bank_east + $::level(sram_halo)) / $::kit(site_width)) * $::kit(site_width)}]
set north_y [expr {round($north_y / $north_sinks / $::kit(row_height)) * $::kit(row_height)}]
$north_buffer setLocation [ord::microns_to_dbu $north_x] [ord::microns_to_dbu $north_y]
$north_buffer setPlacementStatus PLACED
detailed_placement
$north_buffer setPlacementStatus FIRM
set_dont_touch clock_north_buffer
lassign [location $north_buffer] north_x north_y
puts [format "north band: %d registers behind clock_north_buffer at (%.2f, %.2f) um" $north_sinks \
    [ord::dbu_to_microns $north_x] [ord::dbu_to_microns $north_y]]
set tree_options {}
if {[llength [info procs clock_tree_aim]] > 0} {
    set tree_options [clock_tree_aim]
}
clock_tree_synthesis -clk_nets clock_north -buf_list $::level(clock_cells) -sink_clustering_size 8 -max_skew 0.15 \
    {*}$tree_options

clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $::level(clock_cells) \
    -sink_clustering_size 8 -max_skew 0.15 {*}$tree_options
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
size_clock_leaves $::level(clock_leaf_aim) $::level(clock_leaf_drives)

# The SRAMs' inputs need about 1 ns of hold at the slow corner and 0.4 ns at the fast one, and their
# read data arrive 6.5 ns after the clock, so their clock pins lead the registers. Each bank has
# its own buffer at the clock pin, driving its pins straight on the tree's layers. Taps on the
# register tree loaded it and slowed the registers, and a shared branch with a buffer at each bank
# left a lead of 0.25 ns at the fast corner, where the wire does not speed up with the cells, so
# that 670 delay cells held the SRAM inputs. The bank buffers hang on the clock port itself: a root
# buffer in front of them cost the banks 0.14 ns of lead at the slow corner. The two banks whose
# branches run over a millimetre get the large buffer, the near two one of half its input load, so
# that the port's driver sees 48 fF of them.
proc rise_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc bank_lead {bank} {
    return [expr {[mean_clock_arrival clk_core slow] - [rise_arrival [$bank getName]/A_CLK]}]
}

set clock_pin [[lindex [$clock_net getBTerms] 0] getBBox]
set offset 8000
foreach bank $banks {
    set pin_box [[$bank findITerm [lindex $::level(sram_clock_pins) 0]] getBBox]
    set reach [ord::dbu_to_microns [expr {abs([$pin_box xMin] - [$clock_pin xMin]) + abs([$pin_box yMin] - [$clock_pin yMin])}]]
    set cell [expr {$reach > $::level(sram_clock_far) ? $::level(sram_clock_buffer) : $::level(sram_clock_buffer_near)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "[$bank getName]_clock_buffer"]
    set branch [odb::dbNet_create $block "[$bank getName]_clock"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $branch
    foreach pin $::level(sram_clock_pins) {
        [$bank findITerm $pin] connect $branch
    }
    $buffer setLocation [$clock_pin xMin] [expr {[$clock_pin yMax] + $offset}]
    $buffer setPlacementStatus PLACED
    puts [format "%s: branch of %.0f um, %s on the clock port" [$bank getName] $reach $cell]
    incr offset 4000
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach bank $banks {
    puts [format "%s: clock at %.3f ns, registers at %.3f ns, lead %.3f ns" [$bank getName] \
        [rise_arrival [$bank getName]/A_CLK] [mean_clock_arrival clk_core slow] [bank_lead $bank]]
}

# insertion from the clock port to the registers, at the slow corner with its late derate; the
# spare flops have no clock
set arrivals {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![is_spare $inst]} {
        lappend arrivals [rise_arrival [$inst getName]/CLK]
    }
}
puts [format "register clock arrival, slow (late): %.3f to %.3f ns, mean at slow %.3f ns, at fast %.3f ns" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_core fast]]

# Hold waits for global routing: placement parasitics misjudge the SRAM branches by up to
# 0.8 ns, and hold cells on their inputs came out up to 1 ns too long.
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
