set mode func
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# function: clock muxes on the function clocks, scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/environment.sdc
source $constraints/interfaces.sdc
source $constraints/crossings.sdc
