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

filler_placement $::level(filler_cells)
global_connect
check_antennas -report_file $::out/reports/${stage}_antenna.rpt
