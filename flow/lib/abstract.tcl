source flow/lib/kit.tcl

set ::design $::env(LEVEL)
set ::out $::env(OUT)
set view $::env(VIEW)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set ::level(blocks) {}
source flow/$::design/setup.tcl

# One corner a session: with several loaded, every view takes the slow clock-to-output, which
# hides hold misses at the top. The views carry no driver delay at their ports.
if {$view eq "lef"} {
    read_db $::out/$stage.odb
    write_abstract_lef -bloat_occupied_layers $::out/$::design.lef
} else {
    foreach lib $::kit($view) {
        read_liberty $lib
    }
    read_db $::out/$stage.odb
    set ::port_drivers 0
    set ::clock_tree_built [expr {$stage ni {floorplan pdn place spares}}]
    read_sdc $::env(SDC)
    set_rc
    # the wires as sign-off scales them at this corner, where the stage wrote them
    if {[file exists $::out/${stage}_wires_$view.spef]} {
        read_spef $::out/${stage}_wires_$view.spef
    } elseif {[file exists $::out/$stage.spef]} {
        read_spef $::out/$stage.spef
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -library_name ${::design}_$view $::out/${::design}_$view.lib
}
