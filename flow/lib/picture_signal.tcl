source flow/lib/views.tcl
read_lef $::kit(tech_lef)
read_lef $::kit(cell_lef)
read_lef $::kit(sram_lef)
if {$::env(LEVEL) eq "prach_top"} {
    read_lef [expr {[info exists ::env(BLOCK_LEF)] ? $::env(BLOCK_LEF) : "build/prach_branch/prach_branch.lef"}]
}
read_def $::env(DEF)

# cells, macros and signal routes, with the supply stripes and rails hidden
# Pin shapes are hidden too, because a partition's supply pins cover it in TopMetal1 stripes.
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 1.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal true} -display_option {Nets/Clock true} \
    -display_option {Misc/Instances/Pins false} $::env(IMAGE)
