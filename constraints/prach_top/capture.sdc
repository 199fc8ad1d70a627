set mode capture
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# capture: clock muxes on the shift clocks, functional data into the registers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/environment.sdc
source $constraints/interfaces.sdc
source $constraints/crossings.sdc
