set mode shift
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# shift: clock muxes on the shift clocks, scan chains selected
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/environment.sdc
source $constraints/interfaces.sdc
source $constraints/crossings.sdc
