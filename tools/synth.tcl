lassign $argv level out_dir sdc
set rtl_files [lrange $argv 3 end]
source flow/lib/views.tcl

set_thread_count 8
read_liberty -dont_use $::kit(dont_use_synthesis) {*}$::kit(slow)
read_lef $::kit(tech_lef) $::kit(cell_lef) $::kit(sram_lef)
set_tie_cells -high $::kit(tie_high) -low $::kit(tie_low)

# keep every register of the text so that the equivalence and rtl checks pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the top is synthesized with the partitions as boxes
set blackboxes {}
if {$level eq "prach_top"} {
    lappend blackboxes prach_branch
}
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $level $rtl_files

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/synth.stages
report_results > $out_dir/reports/synth.rpt
report_cell_usage -flat >> $out_dir/reports/synth.rpt
report_estimate >> $out_dir/reports/synth.rpt
report_checks -path_count 5 >> $out_dir/reports/synth.rpt
write_netlist $out_dir/synth.v
