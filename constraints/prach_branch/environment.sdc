# boundary drivers and loads
# abstract views are written with port_drivers set to 0, so that their arcs carry no driver delay
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
# Every output drives the top's wire from the partition's edge to the top's first buffer: about
# 200 um across the SRAM row from a south pin, and up to the 400 um at which the top's placement
# cuts long wires, some 95 fF at the slow corner's extraction (0.23 fF/um) with a buffer's input. At 10 fF each
# output took a buf_1, which reached 1.0 to 2.9 ns of transition on the top's wires.
set_load 0.1 [all_outputs]

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
