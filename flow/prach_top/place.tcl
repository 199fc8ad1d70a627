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
puts "scan chains: [stitch_scan_chains $heads $tails $::level(sync_first_stage) 2 $::level(scan_tail_exclude)]"

# A link from the last partition that kept a port's name reads as a second driver of that port in
# a netlist written from the DEF.
set index 0
foreach head $heads {
    if {[llength [$head getBTerms]] == 0 && [$block findBTerm [$head getName]] ne "NULL"} {
        $head rename "scan_link_$index"
    }
    incr index
}

# The partitions' reset pins get a net of their own at the synchronizer. Each needs the reset 3.2 ns
# ahead of its clock for its own tree, and at the leaves of the top's reset tree, which reaches
# some 7,000 registers, u_branch1 and u_branch3 missed that by up to 0.04 ns.
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins {u_branch0/rst_n u_branch1/rst_n u_branch2/rst_n u_branch3/rst_n}] \
    -buffer_name partition_reset -net_name partition_reset

global_placement -timing_driven -density 0.70 -incremental

# The clock muxes go beside the clock pin in the middle of the south edge, where the shift clock
# generator stands, so that every tree starts there and the shift clocks reach the muxes over a
# few microns. The placer would pull the APB mux to its registers at the west end.
set pin_box [[$block findBTerm clk_core] getBBox]
set x [expr {[$pin_box xMin] - [ord::microns_to_dbu 20]}]
set y [expr {[$pin_box yMax] + [ord::microns_to_dbu 20]}]
foreach name {u_clock_core u_clock_branch0 u_clock_branch1 u_clock_branch2 u_clock_branch3 u_clock_apb} {
    set mux [$block findInst $name.u_mux]
    $mux setLocation $x $y
    set x [expr {$x + [ord::microns_to_dbu 10]}]
}

# The core reset's synchronizer, its test bypass and the partitions' reset buffer go beside the
# reset pin in the middle of the south edge, so that the reset reaches every partition's rst_n over
# at most half the band. Drawn to its registers, the synchronizer stood 650 um from the west end,
# and u_branch3's rst_n, 3 mm away, missed recovery by 10 ps.
set pin_box [[$block findBTerm rst_core_n] getBBox]
set x [expr {[$pin_box xMin] - [ord::microns_to_dbu 20]}]
set y [expr {[$pin_box yMax] + [ord::microns_to_dbu 30]}]
set reset_registers [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] {u_core_reset.*}]
foreach iterm [[$block findNet u_core_reset.released] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
        lappend reset_registers [$inst getName]
    }
}
lappend reset_registers {*}[lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] partition_reset*]
foreach name $reset_registers {
    [$block findInst $name] setLocation $x $y
    set x [expr {$x + [ord::microns_to_dbu 10]}]
}
puts "core reset synchronizer beside its pin: $reset_registers"

estimate_parasitics -placement
if {[llength [info procs keep_port_buffers]] > 0} {
    keep_port_buffers
}
buffer_ports

# Each branch link's buffer goes into the strip straight above its port's pin on the partition,
# where the placer, which sees only the port and the partition's far edge, need not put it.
set strip_south [ord::microns_to_dbu [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - $::level(port_strip_rows) * 3.78}]]
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match $::level(strip_ports) [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            set pin_x [[$bterm getBBox] xCenter]
            $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] $strip_south
            $buffer setPlacementStatus PLACED
            incr moved
        }
    }
}
puts "branch link buffers placed in the strip: $moved"
detailed_placement

# The muxes stay where they were legalized. Left free, later steps drew each to its partition or
# registers, and in test mode the shift clocks then ran up to 1.9 mm to them as data nets through
# repair buffers: u_branch0's clock pin came 4.9 ns after its edge, after the tester's drive.
foreach name {u_clock_core u_clock_branch0 u_clock_branch1 u_clock_branch2 u_clock_branch3 u_clock_apb} {
    [$block findInst $name.u_mux] setPlacementStatus FIRM
}
foreach name $reset_registers {
    [$block findInst $name] setPlacementStatus FIRM
}

# The configuration, BIST and compare buses run up to 3.6 mm along the band. Buffered only for slew
# they were strung with weak repair cells and missed setup by up to 0.25 ns at sign-off.
repair_design -max_wire_length $::level(max_wire_length)
repair_scan_enable -max_wire_length $::level(max_wire_length)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

write_verilog $::out/place.v
