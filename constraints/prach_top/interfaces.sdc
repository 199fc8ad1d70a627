source /opt/signoff/sdc.tcl

set test [at_mean_arrival test_clk]

# jtag, sampled on the rising edge of test_clk
set_input_delay {*}$test -max 4.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {jtag_tms jtag_tdi}]

# tdo leaves on the falling edge, for the tester's next rising edge
set_output_delay {*}$test -max 2.0 [get_ports jtag_tdo]
set_output_delay {*}$test -min 0.0 [get_ports jtag_tdo]

# test phase strobe
set_output_delay {*}$test -max 4.0 [get_ports test_phase]
set_output_delay {*}$test -min 0.0 [get_ports test_phase]

if {$mode in {func bist}} {
  set core [at_mean_arrival clk_core]
  set apb [at_mean_arrival clk_apb]

  # The routed ECO times the core's outputs further than their budget (core_output_extra), for the
  # flat timing of both levels, whose mean arrival takes in the partitions' registers. Sign-off
  # reads the budgets alone.
  set extra [expr {[info exists ::core_output_extra] ? $::core_output_extra : 0.0}]

  # branch links, north edge
  set branch_inputs [get_ports {fe*_valid fe*_iq* fe*_sc* fe*_rep*}]
  set_input_delay {*}$core -max 3.1 $branch_inputs
  set_input_delay {*}$core -min 0.0 $branch_inputs
  set_output_delay {*}$core -max [expr {3.1 + $extra}] [get_ports fe*_ready]
  set_output_delay {*}$core -min 0.0 [get_ports fe*_ready]

  # correlation outputs and profile input, south edge
  set_output_delay {*}$core -max [expr {3.5 + $extra}] [get_ports corr_out*]
  set_output_delay {*}$core -min 0.0 [get_ports corr_out*]
  set_input_delay {*}$core -max 3.5 [get_ports corr_in_*]
  set_input_delay {*}$core -min 0.0 [get_ports corr_in_*]

  # detections, east edge
  set_input_delay {*}$core -max 3.9 [get_ports det_ready]
  set_input_delay {*}$core -min 0.0 [get_ports det_ready]
  set detections [get_ports {det_valid det_zone* det_lag* det_hyp* det_peak* det_replay*}]
  set_output_delay {*}$core -max [expr {3.9 + $extra}] $detections
  set_output_delay {*}$core -min 0.0 $detections

  # downlink feedthrough, west to east
  set_input_delay {*}$core -max 3.9 [get_ports dl_in_*]
  set_input_delay {*}$core -min 0.0 [get_ports dl_in_*]
  set_output_delay {*}$core -max [expr {3.9 + $extra}] [get_ports dl_out_*]
  set_output_delay {*}$core -min 0.0 [get_ports dl_out_*]

  # apb, west edge
  set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
  set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
  set_input_delay {*}$apb -max 8.0 $apb_inputs
  set_input_delay {*}$apb -min 0.0 $apb_inputs
  set_output_delay {*}$apb -max 8.0 $apb_outputs
  set_output_delay {*}$apb -min 0.0 $apb_outputs

  # scan ends carry nothing in function, and are held to the feedthrough's budget rather than cut
  set_input_delay {*}$core -max 3.9 [get_ports scan_in*]
  set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$core -max [expr {3.9 + $extra}] [get_ports scan_out*]
  set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
}

if {$mode in {shift capture}} {
  # Tester protocol: each input changes 5 ns after the edge of the group that takes it, and each
  # output is strobed 5 ns before the next edge of the group that launches it, both within the
  # tester's 0.5 ns edge accuracy, and both counted from the group's edge at test_clk.
  set change {4.5 5.5}
  set strobe {4.5 5.5}

  # Branch links against their group's edge at test_clk, a virtual clock with the group's waveform
  # (clocks.sdc), so that the tree to the partition's registers counts at every corner. Against
  # the group's generated clock the launch carried the shift clock generator's delay (0.573 ns at
  # fast), which made their hold read that much better than the protocol.
  foreach branch {0 1 2 3} {
    set inputs [get_ports "fe${branch}_valid fe${branch}_iq* fe${branch}_sc* fe${branch}_rep*"]
    set_input_delay -clock shift_clk_b${branch}_tester -min [lindex $change 0] $inputs
    set_input_delay -clock shift_clk_b${branch}_tester -max [lindex $change 1] $inputs
    set_output_delay -clock shift_clk_b${branch}_tester -min [lindex $strobe 0] [get_ports fe${branch}_ready]
    set_output_delay -clock shift_clk_b${branch}_tester -max [lindex $strobe 1] [get_ports fe${branch}_ready]
  }

  # The top group's ports count from its registers' mean clock arrival, which the protocol puts 1.0
  # to 3.0 ns after the edge. Each delay is the bound over that range (an input changes 1.5 to
  # 4.5 ns after the registers clock, an output is strobed 5.5 to 8.5 ns before their next
  # clock), or the protocol's own figure where this corner's arrival lies outside it.
  set top [at_mean_arrival shift_clk_top]
  set input_min 1.5
  set input_max 4.5
  set output_min 5.5
  set output_max 8.5
  # a session of several corners, as in the flow, takes the bounds alone
  if {![catch {mean_clock_arrival shift_clk_top} arrival]} {
    set input_min [expr {min($input_min, [lindex $change 0] - $arrival)}]
    set input_max [expr {max($input_max, [lindex $change 1] - $arrival)}]
    set output_min [expr {min($output_min, [lindex $strobe 0] + $arrival)}]
    set output_max [expr {max($output_max, [lindex $strobe 1] + $arrival)}]
  }

  set inputs [get_ports {scan_in* corr_in_* det_ready dl_in_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
  set outputs [get_ports {scan_out* corr_out* det_valid det_zone* det_lag* det_hyp* det_peak* det_replay* dl_out_* apb_prdata* apb_pready apb_pslverr}]
  set_input_delay {*}$top -min $input_min $inputs
  set_input_delay {*}$top -max $input_max $inputs
  set_output_delay {*}$top -min $output_min $outputs
  set_output_delay {*}$top -max $output_max $outputs

  # scan_en changes between the last shift and capture, and back, 5 ns after u_branch0's edge. Held
  # by case analysis it is timed by nothing, so capture takes it as an input launched at that
  # edge: hold against each group's edge before the change, setup against each group's next edge.
  # The launch is a virtual clock with u_branch0's waveform, because against shift_clk_b0 itself
  # it carried the shift clock generator's delay (0.573 ns at fast). Its budget counts from the
  # top's registers that it reaches, as the top group's ports do, so the delays take the same
  # bounds over their arrival (1.5 to 4.5 ns after it), or the protocol where that is wider.
  if {$mode eq "capture"} {
    set enable_min [lindex $change 0]
    set enable_max [lindex $change 1]
    if {![catch {mean_clock_arrival shift_clk_top} arrival]} {
      set enable_min [expr {min($enable_min, $input_min + $arrival)}]
      set enable_max [expr {max($enable_max, $input_max + $arrival)}]
    }
    set_input_delay -clock shift_clk_b0_scan_en -min $enable_min [get_ports scan_en]
    set_input_delay -clock shift_clk_b0_scan_en -max $enable_max [get_ports scan_en]
  }
}
