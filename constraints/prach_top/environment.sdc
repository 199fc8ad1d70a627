# boundary drivers and loads
# abstract views are written with port_drivers set to 0, so that their arcs carry no driver delay
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.01 [all_outputs]

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
