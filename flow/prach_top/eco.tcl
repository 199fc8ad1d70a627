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
set parasitics $::out/${stage}_transitions
time_extracted $parasitics
set setup [worst max]
set hold [worst min]
set slews [slew_violations]
set trials [expr {[llength [info procs begin_round]] > 0}]
report_slack "after the rounds"
for {set trial 1} {$trials && $trial <= 3 && $slews > 0} {incr trial} {
    begin_round
    global_route -start_incremental
    repair_extracted_slews $::level(slew_repair_aim) $::level(slew_repair_buffer)
    detailed_placement
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::out/reports/${stage}_round_drc.rpt -bottom_routing_layer $::level(min_layer) \
        -top_routing_layer $::level(max_layer)
    time_extracted $parasitics
    set kept [expr {[slew_violations] < $slews && [worst max] >= $setup - 0.010 && [worst min] >= $hold - 0.010}]
    report_slack "transitions, trial $trial"
    end_round $kept
    if {!$kept} {
        puts "eco: transitions, trial $trial taken back"
        break
    }
    file copy -force $::out/reports/${stage}_round_drc.rpt $::out/reports/${stage}_drc.rpt
    set slews [slew_violations]
}
foreach file [glob -nocomplain $parasitics*.spef] {
    file delete $file
}

filler_placement $::level(filler_cells)
global_connect
check_antennas -report_file $::out/reports/${stage}_antenna.rpt
