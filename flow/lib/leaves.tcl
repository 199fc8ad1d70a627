# Leaves of a built clock tree: buffers and inverters whose loads are all register or clock gate
# clock pins. The tree builder gives every leaf the drive of its stage cells, about four times
# what eight clock pins and a short wire need at the leaf aim.
proc clock_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch] || [is_spare $inst]} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
            continue
        }
        set sinks 0
        set others 0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^sg13g2_(s?dfrbp|slgcp)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            } else {
                incr others
            }
        }
        if {$sinks > 0 && $others == 0} {
            lappend leaves $inst
        }
    }
    return $leaves
}

proc worst_load_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
                if {$slew ne "" && $slew > $worst} {
                    set worst $slew
                }
            }
        }
    }
    return $worst
}

# Each leaf takes the smallest drive of its kind whose loads see at most aim_ns at the slow
# corner, never more than the tree builder gave it.
proc size_clock_leaves {aim_ns drives} {
    set db [ord::get_db]
    set leaves {}
    foreach inst [clock_leaves] {
        regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [[$inst getMaster] getName] -> kind built
        set sizes {}
        foreach drive $drives {
            if {$drive <= $built && [$db findMaster ${kind}_$drive] ne "NULL"} {
                lappend sizes $drive
            }
        }
        if {[llength $sizes] == 0} {
            continue
        }
        lappend leaves [list $inst $kind $sizes 0]
        replace_cell [get_cells [$inst getName]] ${kind}_[lindex $sizes 0]
    }
    set changed [llength $leaves]
    while {$changed > 0} {
        set changed 0
        set next {}
        foreach leaf $leaves {
            lassign $leaf inst kind sizes index
            if {$index + 1 < [llength $sizes] && [worst_load_slew $inst] > $aim_ns} {
                incr index
                replace_cell [get_cells [$inst getName]] ${kind}_[lindex $sizes $index]
                incr changed
            }
            lappend next [list $inst $kind $sizes $index]
        }
        set leaves $next
    }
    array set count {}
    foreach leaf $leaves {
        incr count([[[lindex $leaf 0] getMaster] getName])
    }
    puts "clock leaves at $aim_ns ns: [llength $leaves] sized, [join [lmap {cell n} [array get count] {format {%s %d} $cell $n}] {, }]"
}
