set_routing_layers -signal $::level(min_layer)-$::level(max_layer) -clock $::level(min_layer)-$::level(max_layer)

# The misses left after routing are repaired on the routed top in one session that times every
# mode at the slow and fast corners, each pair a scene. Repaired one mode at a time, capture's
# hold cells on the branch links cost function 0.28 ns of setup that no stage saw.
if {[llength [info procs repair_effort]] > 0} {
    repair_effort
}

# The flat timing of both levels counts the top's ports from the mean arrival of every core
# register, partitions included. Its reference then shares only the tree's root with the band's
# launching registers, and on release 1.1's first layout scan_out[12] read -0.081 ns flat where
# the top's sign-off read +0.353 ns. The core's outputs are repaired 0.5 ns further for that.
set ::core_output_extra $::level(eco_output_margin)

# The fillers come out to make room for new cells and go back after the last route.
remove_fillers
repair_routed_scenes $stage

# Transitions that the rounds left over a limit are mended by buffers alone, in trials kept only
# where timing stays within 10 ps of where the rounds left it: on run 11's layout a round that also
# repaired timing lost 0.8 ns of setup and was taken back with 35 transitions still over.
# The router's timer takes each gate's own input slew and sign-off's the worst of a gate's inputs,
# so the trials also count long nets with a load within 3% of the data limit of 1.0 ns: on the
# mended RTL's layout sign-off read 1.008 ns at a nor2b's B_N, 1.7 mm from its inv_16, where the
# rounds had seen no transition over the limit.
proc transitions_near_limit {limit_ns} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
                || [ord::dbu_to_microns [[$net getWire] getLength]] < 300} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            if {$slew ne "" && $slew > $limit_ns} {
                incr count
                break
            }
        }
    }
    return $count
}

# A long net to one load that runs nearly straight gets no buffer on a detour, and a buffer beside
# its driver leaves all of its wire behind the buffer: that nor2b's 1.7 mm net needs one halfway.
proc split_long_nets {limit_ns cell} {
    set split 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set routed [ord::dbu_to_microns [[$net getWire] getLength]]
        if {$routed < 1000} {
            continue
        }
        set loads {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            } elseif {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {[llength $loads] != 1 || $driver eq ""} {
            continue
        }
        set load [get_pins [[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]]
        set slew [get_property $load slew_max]
        if {$slew eq "" || $slew <= $limit_ns} {
            continue
        }
        set from [$driver getBBox]
        set to [[lindex $loads 0] getBBox]
        set x [ord::dbu_to_microns [expr {([$from xCenter] + [$to xCenter]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$from yCenter] + [$to yCenter]) / 2}]]
        insert_buffer -buffer_cell $cell -load_pins $load -location [list $x $y] -buffer_name split -net_name split
        puts "eco: [$net getName], [format %.0f $routed] um, [format %.3f $slew] ns; buffer halfway"
        incr split
    }
    return $split
}

set parasitics $::out/${stage}_transitions
time_extracted $parasitics
set setup [worst max]
set hold [worst min]
set slews [expr {[slew_violations] + [transitions_near_limit 0.97]}]
set trials [expr {[llength [info procs begin_round]] > 0}]
report_slack "after the rounds"
for {set trial 1} {$trials && $trial <= 3 && $slews > 0} {incr trial} {
    begin_round
    global_route -start_incremental
    split_long_nets 0.97 $::level(slew_repair_buffer)
    repair_extracted_slews $::level(slew_repair_aim) $::level(slew_repair_buffer)
    detailed_placement
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::out/reports/${stage}_round_drc.rpt -bottom_routing_layer $::level(min_layer) \
        -top_routing_layer $::level(max_layer)
    time_extracted $parasitics
    set kept [expr {[slew_violations] + [transitions_near_limit 0.97] < $slews && [worst max] >= $setup - 0.010
        && [worst min] >= $hold - 0.010}]
    report_slack "transitions, trial $trial"
    end_round $kept
    if {!$kept} {
        puts "eco: transitions, trial $trial taken back"
        break
    }
    file copy -force $::out/reports/${stage}_round_drc.rpt $::out/reports/${stage}_drc.rpt
    set slews [expr {[slew_violations] + [transitions_near_limit 0.97]}]
}
foreach file [glob -nocomplain $parasitics*.spef] {
    file delete $file
}

filler_placement $::level(filler_cells)
global_connect
check_antennas -report_file $::out/reports/${stage}_antenna.rpt
