source flow/lib/kit.tcl

set ::design $::env(LEVEL)
set ::out $::env(OUT)
set stage $::env(STAGE)
set view $::env(VIEW)
set name $::env(NAME)
set target $::env(TARGET)
set ::level(blocks) {}
source flow/$::design/setup.tcl
set ::clock_tree_built [expr {$stage ni {floorplan pdn place spares}}]

# a written file onto its target, each line passed through a command
proc rewrite {written target command} {
    set in [open $written]
    set out [open $target w]
    while {[gets $in line] >= 0} {
        puts $out [{*}$command $line]
    }
    close $in
    close $out
    file delete $written
}

# One view a session: with several corners loaded, a timing view takes the slow clock-to-output.
switch $view {
    lib {
        foreach lib $::kit($name) {
            read_liberty $lib
        }
        foreach block $::level(blocks) {
            read_liberty build/$block/${block}_$name.lib
        }
        read_db $::out/$stage.odb
        set ::port_drivers 0
        read_sdc $::env(SDC)
        set_rc
        read_spef $::env(SPEF)
        write_timing_model -library_name ${::design}_$name $target
    }
    sdc {
        # The mode's constraints as the timer reads them at one corner, with each port budget's mean
        # clock arrival resolved to a register's clock pin. Read with both corners, the test modes'
        # ports took the bounds alone, where sign-off takes each corner's own figures.
        if {![regexp {^(.+)_(slow|typ|fast)$} $name -> mode corner]} {
            error "an SDC view is named MODE_CORNER, not $name"
        }
        foreach lib [corner_libraries $corner] {
            read_liberty $lib
        }
        read_db $::out/$stage.odb
        read_spef $::env(HANDOFF)/${::design}_$corner.spef
        read_sdc constraints/$::design/$mode.sdc
        write_sdc -no_timestamp -digits 4 $target.written

        # the drivers name no library, so that each corner takes its own buffer
        rewrite $target.written $target {apply {{line} {regsub { -library \S+} $line {}}}}
    }
    netlist {
        read_kit_liberty
        read_db $::out/$stage.odb
        write_verilog $target
    }
    pins {
        # every pin shape of every port, with the die edge it lies on
        read_db $::out/$stage.odb
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set pins [open $target w]
        puts $pins "port,direction,edge,layer,x_um,y_um"
        foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
            set bterm [$block findBTerm $port]
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set edge inside
                    foreach {side at} [list south [expr {[$box yMin] <= [$die yMin]}] \
                                          north [expr {[$box yMax] >= [$die yMax]}] \
                                          west [expr {[$box xMin] <= [$die xMin]}] \
                                          east [expr {[$box xMax] >= [$die xMax]}]] {
                        if {$at} {
                            set edge $side
                        }
                    }
                    puts $pins [format "%s,%s,%s,%s,%.3f,%.3f" $port [string tolower [$bterm getIoType]] \
                        $edge [[$box getTechLayer] getName] \
                        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
                }
            }
        }
        close $pins
    }
    default {
        error "unknown view $view"
    }
}
