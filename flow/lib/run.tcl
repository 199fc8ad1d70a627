source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/macro.tcl
source flow/lib/scan.tcl
source flow/lib/region.tcl
source flow/lib/eco.tcl
source flow/lib/spares.tcl
source flow/lib/leaves.tcl
source flow/lib/recover.tcl

# steps that only the router in use has, called where a proc of that name exists
if {[info exists ::env(HOOKS)]} {
    source $::env(HOOKS)
}

set ::design $::env(LEVEL)
set ::out $::env(OUT)
set stage $::env(STAGE)
set previous $::env(PREVIOUS)
set ::level(blocks) {}
set ::level(scene_stages) {}
source flow/$::design/setup.tcl

read_kit_liberty [expr {$stage in $::level(scene_stages)}]
if {$previous eq "synth"} {
    read_kit_lef
    read_verilog $::out/synth.v
    link_design $::design
} else {
    read_db $::out/$previous.odb
}
set ::clock_tree_built [expr {$previous ni {synth floorplan pdn place spares}}]
read_sdc $::env(SDC)
set_rc
set_dont_use $::kit(dont_use)

source flow/$::design/$::env(SCRIPT).tcl

# a stage that must save before a later step has done so itself
if {![info exists ::saved($stage)]} {
    save_stage $stage
}
report_stage $stage
