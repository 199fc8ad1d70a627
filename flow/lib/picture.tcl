source flow/lib/views.tcl
read_lef $::kit(tech_lef)
read_lef $::kit(cell_lef)
read_lef $::kit(sram_lef)
if {$::env(LEVEL) eq "prach_top"} {
    read_lef build/prach_branch/prach_branch.lef
}
read_def $::env(DEF)

save_image -resolution 1.0 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} $::env(IMAGE)
