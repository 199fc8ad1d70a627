set_routing_layers -signal $::level(min_layer)-$::level(max_layer)
set block [ord::get_db_block]

# first placement, for the stitch only
global_placement -density 0.60

# chains end on flops with a reset, so that scan_out is known after reset
set heads {}
set tails {}
for {set i 0} {$i < $::level(scan_chains)} {incr i} {
    lappend heads [port_net scan_in\[$i\]]
    lappend tails [$block findBTerm scan_out\[$i\]]
}
puts "scan chains: [stitch_scan_chains $heads $tails $::level(sync_first_stage) 1]"

global_placement -timing_driven -density 0.60 -incremental
remove_placement_regions
estimate_parasitics -placement
buffer_ports
repair_design
repair_scan_enable
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

write_verilog $::out/place.v
