# Port delays count from the register nearest the tree's mean arrival as the constraints are
# read, so they are read again on each extraction. Read on estimated wires, the top's branch
# links came out 0.1 ns better than at sign-off.
proc time_extracted {parasitics} {
    extract_corners $parasitics
    foreach mode $::level(eco_modes) {
        read_sdc -mode $mode [file dirname $::env(SDC)]/$mode.sdc
    }
}

proc worst {side} {
    tcl::mathfunc::min {*}[lmap scene [get_scenes *] {worst_slack -$side -scene [get_name $scene]}]
}

proc slew_violations {} {
    return [sta::max_slew_violation_count]
}

# The cell of the same function that drives a long net: a buffer or inverter takes the 8 drive, or
# the 16 beyond 1.5 mm; another gate the strongest of its kind, where that is at least twice its
# drive. Empty for a macro or partition, a cell already so strong, or one kept untouched.
proc stronger_driver {master routed_um} {
    if {[$master isBlock] || ![regexp {^(.*)_([0-9]+)$} [$master getName] -> base drive]} {
        return ""
    }
    set db [ord::get_db]
    if {[regexp {^sg13g2_(buf|inv)$} $base]} {
        set target [expr {$routed_um > 1500 ? 16 : 8}]
        if {$drive >= $target || [$db findMaster ${base}_$target] eq "NULL"} {
            return ""
        }
        return ${base}_$target
    }
    set best ""
    foreach size {2 4 8} {
        if {$size >= 2 * $drive && [$db findMaster ${base}_$size] ne "NULL"} {
            set best ${base}_$size
        }
    }
    return $best
}

# Repair estimates a net's wire from its pins, so a net that the router took round an obstruction,
# such as the SRAM stack that has no vertical routing layer over it, or a long net from a weak
# driver that the estimate finds short, keeps a transition over the limit by the extraction. Each
# such net whose worst load is over limit_ns by the extraction gets a buffer on the far side of
# the detour, halfway between its pins, where one load, or a group of loads far round an obstruction,
# lies round it. Otherwise its driver is sized up, or, where it can't be (a partition's or an SRAM's
# pin, a cell already strong), the net gets a buffer beside its driver.
proc repair_extracted_slews {limit_ns cell} {
    set block [ord::get_db_block]
    set inserted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getWire] eq "NULL"} {
            continue
        }
        set routed [ord::dbu_to_microns [[$net getWire] getLength]]
        if {$routed < 300} {
            continue
        }
        # antenna diodes are no loads
        set loads {}
        set driver ""
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::level(antenna_cell)} {
                continue
            }
            # the pin's own box: a partition's or an SRAM's centre lies hundreds of microns from its pins
            set box [$iterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            } elseif {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {[llength $loads] == 0 || $driver eq "" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set slew 0.0
        foreach load $loads {
            set value [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
            if {$value ne "" && $value > $slew} {
                set slew $value
                set worst $load
            }
        }
        if {$slew < $limit_ns} {
            continue
        }

        lassign [lsort -integer $xs] pin_west
        lassign [lsort -integer -decreasing $xs] pin_east
        lassign [lsort -integer $ys] pin_south
        lassign [lsort -integer -decreasing $ys] pin_north
        set box_um [ord::dbu_to_microns [expr {$pin_east - $pin_west + $pin_north - $pin_south}]]
        if {([llength $loads] == 1 && $routed >= 1.5 * $box_um + 200) || $routed >= 2 * $box_um + 400} {
            # the route's own extent, and the side where it strays furthest from the pins
            set decoder [odb::dbWireDecoder]
            $decoder begin [$net getWire]
            set route_xs {}
            set route_ys {}
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint] x y
                    lappend route_xs $x
                    lappend route_ys $y
                }
            }
            set route_xs [lsort -integer $route_xs]
            set route_ys [lsort -integer $route_ys]
            set sides [list \
                [list [expr {[lindex $route_xs end] - $pin_east}] [lindex $route_xs end] [expr {($pin_south + $pin_north) / 2}]] \
                [list [expr {$pin_west - [lindex $route_xs 0]}] [lindex $route_xs 0] [expr {($pin_south + $pin_north) / 2}]] \
                [list [expr {[lindex $route_ys end] - $pin_north}] [expr {($pin_west + $pin_east) / 2}] [lindex $route_ys end]] \
                [list [expr {$pin_south - [lindex $route_ys 0]}] [expr {($pin_west + $pin_east) / 2}] [lindex $route_ys 0]]]
            lassign [lindex [lsort -integer -decreasing -index 0 $sides] 0] detour x y
            set place "on the far side of its detour"
        } else {
            # A weak cell at the head of a long net is sized up first: the net keeps its wires, where a
            # new buffer splits it and the router reroutes it and its neighbours through the congestion.
            set stronger [stronger_driver [[$driver getInst] getMaster] $routed]
            set inst [$driver getInst]
            set old [[$inst getMaster] getName]
            if {$stronger ne "" && ![$inst isDoNotTouch] && [replace_cell [get_cells [$inst getName]] $stronger]} {
                puts [format "eco: %s, %d loads, routed %.0f um, %.3f ns at %s; driver %s sized from %s to %s" \
                    [$net getName] [llength $loads] $routed $slew [[$worst getInst] getName] [$inst getName] $old $stronger]
                incr inserted
                continue
            }
            set box [$driver getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
            set place "beside its driver"
        }
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -buffer_name slew_repair \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        puts [format "eco: %s, %d loads, routed %.0f um for a %.0f um box, %.3f ns at %s; buffer %s" [$net getName] \
            [llength $loads] $routed $box_um $slew [[$worst getInst] getName] $place]
        incr inserted
    }
    return $inserted
}

# Nets under case analysis in every mode (test_mode) get no transition from the router's timer,
# but sign-off times them. Their trees' long nets are sized by length, as the other nets are by
# their slew: on release 1.2's first top a buf_1 drove 784 um of test_mode to 1.12 ns. A drive-1
# cell is sized from half that length: on release 1.4's baseline a buf_1 drove a net under 300 um
# into a repeater that had just been sized to a buf_8, at 1.09 ns.
proc constant_tree_sizes {} {
    set block [ord::get_db_block]
    set sizes {}
    set nets {}
    foreach port [expr {[info exists ::level(constant_ports)] ? $::level(constant_ports) : {}}] {
        lappend nets [[$block findBTerm $port] getNet]
    }
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [set load_net [$output getNet]] eq "NULL"} {
                    continue
                }
                lappend nets $load_net
                if {[$load_net getWire] eq "NULL"} {
                    continue
                }
                set routed [ord::dbu_to_microns [[$load_net getWire] getLength]]
                set stronger [stronger_driver [$inst getMaster] $routed]
                set shortest [expr {[string match *_1 [[$inst getMaster] getName]] ? 150 : 300}]
                if {$routed >= $shortest && $stronger ne "" && ![$inst isDoNotTouch]} {
                    lappend sizes [list $inst $stronger $routed]
                }
            }
        }
    }
    return $sizes
}

proc size_constant_trees {} {
    set sized 0
    foreach size [constant_tree_sizes] {
        lassign $size inst stronger routed
        set old [[$inst getMaster] getName]
        if {[replace_cell [get_cells [$inst getName]] $stronger]} {
            puts [format "eco: %s on a constant net of %.0f um sized from %s to %s" [$inst getName] $routed $old $stronger]
            incr sized
        }
    }
    return $sized
}

proc report_slack {label} {
    set figures {}
    foreach scene [lmap scene [get_scenes *] {get_name $scene}] {
        lappend figures [format "%s setup %.3f hold %.3f" $scene [worst_slack -max -scene $scene] \
            [worst_slack -min -scene $scene]]
    }
    puts "eco: $label, [join $figures {, }] ns, [slew_violations] transition violations"
}

# The repair times what sign-off times: OpenROAD's extraction with sign-off's via resistances and
# its capacitance scaled by corner, every mode of eco_modes at the slow and fast corners, each
# pair a scene. Each round repairs on those wires, places, routes the changed nets and extracts
# again, until setup and hold reach eco_setup_margin and eco_hold_target, no transition is over
# the constraints' limits, or a round gains nothing. Setup and hold are repaired in one call, so
# that hold repair keeps the other scenes' setup and setup repair their hold.
proc repair_routed_scenes {stage} {
    # the scenes come first, so that each extraction is read into every one of them
    set ::scene_modes $::level(eco_modes)
    foreach mode $::level(eco_modes) {
        read_sdc -mode $mode [file dirname $::env(SDC)]/$mode.sdc
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
    }
    set parasitics $::out/${stage}_parasitics
    time_extracted $parasitics
    set setup [expr {[worst max] - $::level(eco_setup_margin)}]
    set hold [expr {[worst min] - $::level(eco_hold_target)}]
    set slews [slew_violations]
    set constants [llength [constant_tree_sizes]]
    report_slack extracted

    # a round that gains under 5 ps and leaves a target unmet is taken back where the router can,
    # and ends the repair
    set trials [expr {[llength [info procs begin_round]] > 0}]
    for {set round 1} {$round <= $::level(eco_rounds) && ($setup < 0 || $hold < 0 || $slews > 0 || $constants > 0)} {incr round} {
        if {$trials} {
            begin_round
        }
        global_route -start_incremental
        set constants [size_constant_trees]
        if {$slews > 0} {
            repair_extracted_slews $::level(slew_repair_aim) $::level(slew_repair_buffer)
        }
        # A round with only transitions left to mend, and timing within 10 ps of its targets, leaves
        # timing alone: the top's third round, with setup 5 ps short, lost 0.2 ns in timing repair.
        repair_design {*}$::level(repair_margins)
        if {$setup < -0.010 || $hold < -0.010} {
            # Where hold already meets its target, the repair aims only a little past it: on the
            # gated top, a round for setup alone padded 1,308 hold buffers up to the full margin
            # and took the hold cells to 2.22% of the cell area.
            set hold_margin $::level(eco_hold_margin)
            if {$hold >= 0} {
                set hold_margin [expr {min($hold_margin, $::level(eco_hold_target) + 0.02)}]
            }
            repair_timing -setup_margin $::level(eco_setup_margin) -hold_margin $hold_margin
        } elseif {$slews > 0} {
            # Drivers sized up for transitions speed their paths: on the gated partition a round
            # that mended 92 transitions without this left hold 8 ps short at the fast corner.
            repair_timing -hold -hold_margin [expr {$::level(eco_hold_margin) + 0.02}]
        }
        detailed_placement
        global_route -end_incremental -allow_congestion
        detailed_route -output_drc $::out/reports/${stage}_round_drc.rpt -bottom_routing_layer $::level(min_layer) \
            -top_routing_layer $::level(max_layer)
        time_extracted $parasitics

        set miss [expr {min($setup, 0.0) + min($hold, 0.0)}]
        set new_setup [expr {[worst max] - $::level(eco_setup_margin)}]
        set new_hold [expr {[worst min] - $::level(eco_hold_target)}]
        # Fewer transitions over a limit count as a gain unless timing lost more than 5 ps by them,
        # or unless setup or hold went negative: on the gated partition the round that mended 92
        # transitions left hold at 6 ps on an SRAM's BIST address, short of the target but met, and
        # the next round aims at the target again.
        set new_slews [slew_violations]
        set gain [expr {min($new_setup, 0.0) + min($new_hold, 0.0) - $miss}]
        if {($new_slews < $slews || $constants > 0) && $gain > -0.005} {
            set gain [expr {max($gain, 0.005)}]
        } elseif {$new_slews < $slews && $new_setup >= 0 && [worst min] >= 0.0} {
            set gain 0.005
        }
        set closed [expr {$new_setup >= 0 && $new_hold >= 0 && $new_slews == 0}]
        report_slack "round $round"
        if {$gain < 0.005 && !$closed && $trials} {
            end_round 0
            puts "eco: round $round taken back"
            break
        }
        if {$trials} {
            end_round 1
        }
        # the router's report of the routing that stands
        file copy -force $::out/reports/${stage}_round_drc.rpt $::out/reports/${stage}_drc.rpt
        set setup $new_setup
        set hold $new_hold
        set slews $new_slews
        set constants 0
        if {$gain < 0.005 || $closed} {
            break
        }
    }
    foreach file [glob -nocomplain $parasitics*.spef] {
        file delete $file
    }
}
