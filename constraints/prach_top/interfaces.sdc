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

  # branch links, north edge
  set branch_inputs [get_ports {fe*_valid fe*_iq* fe*_sc* fe*_rep*}]
  set_input_delay {*}$core -max 3.1 $branch_inputs
  set_input_delay {*}$core -min 0.0 $branch_inputs
  set_output_delay {*}$core -max 3.1 [get_ports fe*_ready]
  set_output_delay {*}$core -min 0.0 [get_ports fe*_ready]

  # correlation outputs and profile input, south edge
  set_output_delay {*}$core -max 3.5 [get_ports corr_out*]
  set_output_delay {*}$core -min 0.0 [get_ports corr_out*]
  set_input_delay {*}$core -max 3.5 [get_ports corr_in_*]
  set_input_delay {*}$core -min 0.0 [get_ports corr_in_*]

  # detections, east edge
  set_input_delay {*}$core -max 3.9 [get_ports det_ready]
  set_input_delay {*}$core -min 0.0 [get_ports det_ready]
  set detections [get_ports {det_valid det_zone* det_lag* det_hyp* det_peak* det_replay*}]
  set_output_delay {*}$core -max 3.9 $detections
  set_output_delay {*}$core -min 0.0 $detections

  # downlink feedthrough, west to east
  set_input_delay {*}$core -max 3.9 [get_ports dl_in_*]
  set_input_delay {*}$core -min 0.0 [get_ports dl_in_*]
  set_output_delay {*}$core -max 3.9 [get_ports dl_out_*]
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
  set_output_delay {*}$core -max 3.9 [get_ports scan_out*]
  set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
}

if {$mode in {shift capture}} {
  set top [at_mean_arrival shift_clk_top]

  # scan chains, clocked by the tester against the top group's shift clock
  set_input_delay {*}$top -max 5.0 [get_ports scan_in*]
  set_input_delay {*}$top -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$top -max 10.0 [get_ports scan_out*]
  set_output_delay {*}$top -min 0.0 [get_ports scan_out*]

  # Branch links, against their partition's shift clock as it reaches the partition's clock pin.
  # The top has no register on that clock, so its mean arrival would be the ideal edge, 3 to 5 ns
  # before the partition captures; the partition's view adds its own insertion behind the pin.
  foreach branch {0 1 2 3} {
    set group [list -clock shift_clk_b$branch -reference_pin [get_pins u_branch$branch/clk]]
    set inputs [get_ports "fe${branch}_valid fe${branch}_iq* fe${branch}_sc* fe${branch}_rep*"]
    set_input_delay {*}$group -max 10.0 $inputs
    set_input_delay {*}$group -min 0.0 $inputs
    set_output_delay {*}$group -max 10.0 [get_ports fe${branch}_ready]
    set_output_delay {*}$group -min 0.0 [get_ports fe${branch}_ready]
  }

  # other functional ports, against the top group's shift clock
  set inputs [get_ports {corr_in_* det_ready dl_in_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
  set outputs [get_ports {corr_out* det_valid det_zone* det_lag* det_hyp* det_peak* det_replay* dl_out_* apb_prdata* apb_pready apb_pslverr}]
  set_input_delay {*}$top -max 10.0 $inputs
  set_input_delay {*}$top -min 0.0 $inputs
  set_output_delay {*}$top -max 10.0 $outputs
  set_output_delay {*}$top -min 0.0 $outputs
}
