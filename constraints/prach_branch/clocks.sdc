# core clock in function and bist, this partition's staggered shift clock in test
if {$mode in {func bist}} {
  create_clock -name clk_core -period 7.84 [get_ports clk]
} else {
  create_clock -name shift_clk -period 40.0 [get_ports clk]
}

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
