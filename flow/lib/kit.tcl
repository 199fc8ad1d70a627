source flow/lib/views.tcl

proc read_kit_lef {} {
    read_lef $::kit(tech_lef)
    read_lef $::kit(cell_lef)
    read_lef $::kit(sram_lef)
    foreach block $::level(blocks) {
        read_lef build/$block/$block.lef
    }
}

proc read_kit_liberty {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::kit($corner) {
            read_liberty -corner $corner $lib
        }
        foreach block $::level(blocks) {
            read_liberty -corner $corner build/$block/${block}_$corner.lib
        }
    }
}

proc set_rc {} {
    source $::kit(rc)
}

proc make_kit_tracks {} {
    # one grid for Metal1 to Metal5 on the site width and the Metal1 pitch, so that cell pins sit on tracks
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch $::kit(site_width) -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1
    make_tracks TopMetal2
}
