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

# Sign-off times the slow corner with the kit's maximum RC and the fast one with the minimum, about
# 11% either side of the platform's nominal values, so the flow's estimates follow the same corners.
proc set_rc {} {
    # a session of one view loads no corners by name and takes the nominal values
    if {[catch {sta::find_corner slow} corner] || $corner eq "NULL" || $corner eq ""} {
        source $::kit(rc)
        return
    }
    set channel [open $::kit(rc)]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach {corner scale} {slow 1.11 fast 0.89} {
        foreach line $lines {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
                set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $scale}] \
                    -capacitance [expr {$capacitance * $scale}]
            } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
                set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $scale}]
            } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
                set_wire_rc -corner $corner $kind -resistance [expr {$resistance * $scale}] \
                    -capacitance [expr {$capacitance * $scale}]
            }
        }
    }
}

proc make_kit_tracks {} {
    # one grid for Metal1 to Metal5 on the site width and the Metal1 pitch, so that cell pins sit on tracks
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch $::kit(site_width) -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1
    make_tracks TopMetal2
}
