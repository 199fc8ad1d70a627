set mode capture
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# capture: clock muxes on the shift clocks, scan_en timed from the tester (interfaces.sdc)
set_case_analysis 1 [get_ports test_mode]

source $constraints/environment.sdc
source $constraints/interfaces.sdc
source $constraints/crossings.sdc
