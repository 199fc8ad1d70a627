source flow/lib/views.tcl
read_lef $::kit(tech_lef)
read_lef $::kit(cell_lef)
read_lef $::kit(sram_lef)
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}
read_def $::env(DEF)

# small picture for the README: cells and macros, no signal wires
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
