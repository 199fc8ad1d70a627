# function clocks
if {$mode in {func bist}} {
  create_clock -name clk_core -period 7.84 [get_ports clk_core]
  create_clock -name clk_apb -period 20.0 [get_ports apb_pclk]
}

# test access clock
create_clock -name test_clk -period 10.0 [get_ports test_clk]

# the divider register behind a mux input, through any buffers that repair put on the way
proc shift_clock_register {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  while 1 {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {[llength [get_pins -quiet $cell/CLK]] > 0} {
      return $driver
    }
    set net [get_nets -of_objects [get_pins $cell/A]]
  }
}

# staggered shift clocks
if {$mode in {shift capture}} {
  foreach {name root edges} {
    shift_clk_top u_clock_core {1 5 9}
    shift_clk_b3 u_clock_branch3 {2 6 10}
    shift_clk_b2 u_clock_branch2 {3 7 11}
    shift_clk_b1 u_clock_branch1 {4 8 12}
    shift_clk_b0 u_clock_branch0 {5 9 13}
  } {
    set register [shift_clock_register $root.u_mux/A1]
    # each group shifts on its own divide-by-4 register in the test clock generator, 5 ns after the group before
    create_generated_clock -name $name -source [get_ports test_clk] -edges $edges $register
  }
}

# The tester's view of each partition group's edge at the test_clk pin, with no clock network
# behind it: virtual clocks with the groups' waveforms, which launch and strobe the branch links
# in shift and capture (interfaces.sdc). Against the generated clocks themselves an input delay
# carries the shift clock generator's delay.
if {$mode in {shift capture}} {
  foreach {name rise} {shift_clk_b3_tester 5.0 shift_clk_b2_tester 10.0 shift_clk_b1_tester 15.0 shift_clk_b0_tester 20.0} {
    create_clock -name $name -period 40.0 -waveform [list $rise [expr {$rise + 20.0}]]
  }
}

# u_branch0's edge again for scan_en in capture, on a clock of its own, because the port budgets
# count each clock's ports from the registers that its ports reach, and scan_en reaches the top's
if {$mode eq "capture"} {
  create_clock -name shift_clk_b0_scan_en -period 40.0 -waveform {20.0 40.0}
}

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
