set mode bist
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# function clocks, scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set enables {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *] -filter "lib_pin_name == A_BIST_EN"] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  while {[string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]] -filter "direction == output"]
  }
  lappend enables $driver
}
# the banks stay on their BIST port for the whole run, so the register that drives A_BIST_EN holds 1
set_case_analysis 1 $enables

source $constraints/environment.sdc
source $constraints/interfaces.sdc
source $constraints/crossings.sdc
