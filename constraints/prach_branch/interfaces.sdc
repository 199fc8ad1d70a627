source /opt/signoff/sdc.tcl

set outputs_to_top [get_ports {corr_* sts_* bist_fail*}]
set inputs_from_top [get_ports {cfg_* bist_en bist_men bist_wen bist_ren bist_addr* bist_data bist_clear}]
set branch_inputs [get_ports {fe_valid fe_iq* fe_sc* fe_rep*}]

if {$mode in {func bist}} {
  set core [at_mean_arrival clk_core]

  # branch link, north edge: the top's 3.1 ns and 0.4 ns from its pins
  set_input_delay {*}$core -max 3.5 $branch_inputs
  set_input_delay {*}$core -min 0.0 $branch_inputs
  set_output_delay {*}$core -max 3.5 [get_ports fe_ready]
  set_output_delay {*}$core -min 0.0 [get_ports fe_ready]

  # readout and status, south edge, into the top's registers below the gap
  set_output_delay {*}$core -max 4.5 $outputs_to_top
  set_output_delay {*}$core -min 0.0 $outputs_to_top

  # configuration and bist command from the top's registers
  set_input_delay {*}$core -max 4.0 [get_ports cfg_*]
  set_input_delay {*}$core -min 0.0 [get_ports cfg_*]
  set bist_command [get_ports {bist_en bist_men bist_wen bist_ren bist_addr* bist_data bist_clear}]
  set_input_delay {*}$core -max 5.0 $bist_command
  set_input_delay {*}$core -min 0.0 $bist_command

  # synchronized reset from the top
  set_input_delay {*}$core -max 3.0 [get_ports rst_n]
  set_input_delay {*}$core -min 0.0 [get_ports rst_n]

  # scan ends carry nothing in function, and are held to the feedthrough's budget rather than cut
  set_input_delay {*}$core -max 3.9 [get_ports scan_in*]
  set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$core -max 3.9 [get_ports scan_out*]
  set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
}

if {$mode in {shift capture}} {
  set shift [at_mean_arrival shift_clk]

  # Branch link by the tester protocol: a change 4.5 to 5.5 ns after this group's edge at the top's
  # test_clk pin and a strobe 5.5 to 4.5 ns before the next. The edge reaches this clock pin 1.0
  # to 3.0 ns after test_clk and the registers up to 1.5 ns later, and the top's port buffer adds
  # up to 0.5 ns, so against the registers' arrival the change lies 0 to 5.0 ns after it and the
  # strobe 5.5 to 10.5 ns before the next.
  set_input_delay {*}$shift -min 0.0 $branch_inputs
  set_input_delay {*}$shift -max 5.0 $branch_inputs
  set_output_delay {*}$shift -min 5.5 [get_ports fe_ready]
  set_output_delay {*}$shift -max 10.5 [get_ports fe_ready]

  # the top's group clocks 5 to 20 ns ahead of this one and captures 20 to 35 ns after it
  set_input_delay {*}$shift -max 37.0 $inputs_from_top
  set_input_delay {*}$shift -min 20.0 $inputs_from_top
  set_output_delay {*}$shift -max 23.0 $outputs_to_top
  set_output_delay {*}$shift -min 0.0 $outputs_to_top

  # chain hand-over from the group 5 ns later, and to the group 5 ns earlier
  set_input_delay {*}$shift -max 28.0 [get_ports scan_in*]
  set_input_delay {*}$shift -min 5.0 [get_ports scan_in*]
  set_output_delay {*}$shift -max 20.0 [get_ports scan_out*]
  set_output_delay {*}$shift -min 0.0 [get_ports scan_out*]

  # scan_en changes 4.5 to 5.5 ns after u_branch0's edge, which is 4.5 to 20.5 ns after this
  # group's edge in the four places of the partition, so 0 to 19.5 ns after its registers' arrival,
  # and the top's tree to this pin adds up to 2.5 ns
  if {$mode eq "capture"} {
    set_input_delay {*}$shift -min 0.0 [get_ports scan_en]
    set_input_delay {*}$shift -max 22.0 [get_ports scan_en]
  }

  # the top bypasses its reset synchronizer, so rst_n follows the tester's reset pin while the clocks are still
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] 15.0
  set_false_path -hold -from [get_ports rst_n]
}
