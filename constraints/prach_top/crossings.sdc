if {$mode in {func bist}} {
  foreach {from to} {
    clk_apb clk_core
    clk_core clk_apb
    test_clk clk_core
    clk_core test_clk
  } {
    # asynchronous clocks meet only at two-flop synchronizers and at data held stable by a four-phase handshake,
    # so each path is bounded to one core period instead of being cut
    set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] 7.84
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }

  # raw resets reach only their synchronizers, whose release is timed
  set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n apb_presetn}] 7.84
  set_false_path -hold -from [get_ports {rst_core_n apb_presetn}]
}

if {$mode in {shift capture}} {
  # The TAP stays on test_clk and is not scanned, and it meets the shift clocks only at the same
  # two-flop synchronizers as in function (BIST start in, BIST and status back). The tester runs
  # no JTAG operation while shifting or capturing, so the TAP's paths to and from the top's shift
  # clock are bounded like a crossing. The clocks themselves stay related: the partitions' shift
  # clocks come from test_clk too.
  set tap [get_cells u_jtag_tap.*]
  set_max_delay -ignore_clock_latency -from $tap -to [get_clocks shift_clk_top] 10.0
  set_false_path -hold -from $tap -to [get_clocks shift_clk_top]
  set_max_delay -ignore_clock_latency -from [get_clocks shift_clk_top] -to $tap 10.0
  set_false_path -hold -from [get_clocks shift_clk_top] -to $tap

  # the synchronizers are bypassed, so the tester's reset reaches every scanned register while the clocks are still
  set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n apb_presetn}] 20.0
  set_false_path -hold -from [get_ports {rst_core_n apb_presetn}]
}

# the tap's reset is asserted asynchronously and released through its own synchronizer
set_max_delay -ignore_clock_latency -from [get_ports jtag_trst_n] 10.0
set_false_path -hold -from [get_ports jtag_trst_n]
