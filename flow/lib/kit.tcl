source flow/lib/views.tcl

proc read_kit_lef {} {
    read_lef $::kit(tech_lef)
    read_lef $::kit(cell_lef)
    read_lef $::kit(sram_lef)
    foreach block $::level(blocks) {
        read_lef build/$block/$block.lef
    }
}

proc corner_libraries {corner} {
    concat $::kit($corner) [lmap block $::level(blocks) {format build/%s/%s_%s.lib $block $block $corner}]
}

# A session of several modes takes its libraries without corners and names its scenes itself.
proc read_kit_liberty {{scenes 0}} {
    if {!$scenes} {
        define_corners slow fast
    }
    foreach corner {slow fast} {
        foreach lib [corner_libraries $corner] {
            if {$scenes} {
                read_liberty $lib
            } else {
                read_liberty -corner $corner $lib
            }
        }
    }
}

# Sign-off times the slow corner with the kit's maximum RC and the fast one with the minimum, about
# 11% either side of the platform's nominal values, so the flow's estimates follow the same corners.
proc set_rc {} {
    # A session of one view, or of scenes, loads no corners by name and takes the nominal values.
    # Without a corner set_layer_rc also rewrites the database's layer resistances, which the
    # stage puts back before it saves (the grid's drop is solved on them).
    if {[catch {sta::find_corner slow} corner] || $corner eq "NULL" || $corner eq ""} {
        set ::layer_resistance {}
        foreach layer [[ord::get_db_tech] getLayers] {
            lappend ::layer_resistance $layer [$layer getResistance]
        }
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

proc set_via_resistance {} {
    dict for {layer ohms} $::kit(via_resistance) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# Each corner's wires are a copy of the SPEF whose C_UNIT carries its capacitance scale, read for
# that corner, or for each scene MODE_CORNER of a session of several modes. A file read again under
# a name that was read before is ignored without a warning, so the scenes take no named files.
proc read_corner_spef {spef} {
    foreach {corner scale} $::kit(corner_capacitance) {
        set copy [file rootname $spef]_$corner.spef
        set source [open $spef]
        set target [open $copy w]
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                puts $target "*C_UNIT [expr {$value * $scale}] $unit"
                break
            }
            puts $target $line
        }
        if {[eof $source]} {
            error "no C_UNIT line in $spef"
        }
        fcopy $source $target
        close $source
        close $target
        if {[info exists ::scene_modes]} {
            foreach mode $::scene_modes {
                read_spef -corner ${mode}_$corner $copy
            }
        } else {
            read_spef -corner $corner $copy
        }
    }
}

# The wires are extracted by OpenROAD, as at sign-off, because the router's own extraction read
# 5% more capacitance on short nets, 0.2 ns on a long path. OpenROAD gets the layout as DEF.
proc extract_corners {name} {
    write_def $name.def
    exec env LEVEL=$::design DEF=$name.def SPEF=$name.spef openroad -exit -no_init -no_splash -threads 1 \
        flow/lib/extract.tcl >& $name.log
    file delete $name.def
    read_corner_spef $name.spef
}

proc make_kit_tracks {} {
    # one grid for Metal1 to Metal5 on the site width and the Metal1 pitch, so that cell pins sit on tracks
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch $::kit(site_width) -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1
    make_tracks TopMetal2
}
