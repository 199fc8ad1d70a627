# Steps of the router that OpenROAD lacks, sourced by flow/lib/run.tcl. A layout script calls
# a hook only where it exists, so the flow runs without these on another router.

# The repairs price area against period. The top's band keeps about a quarter of its rows free,
# so area counts for little there, and at the default price the repairs stopped with the clock
# missed by a few hundred picoseconds.
proc repair_effort {} {
    set_opt_config -effort high -area_per_period 20 -close_reachable 1
    keep_port_buffers
}

# Repairs took out port buffers that gained no time (jtag_tms, jtag_trst_n), and every switching
# port needs one of the level's own.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Options of the clock tree build. Copies of a clock mux left the shift clock to run to each copy
# as a data net, through repair buffers, in test mode.
proc clock_tree_options {} {
    return [concat {-no_gate_clones} [clock_tree_aim]]
}

# The tree builder aims its leaves at the constraints' clock-path transition limit where they set
# one (167 ps against 0.5 ns), and the partition's insertion then rose from 1.11 to 1.23 ns. The
# level's own aim keeps the leaves at the libraries' pace, as the trees were built before.
proc clock_tree_aim {} {
    return [expr {[info exists ::level(clock_slew_aim)] ? [list -max_slew $::level(clock_slew_aim)] : {}}]
}

# A round of a routed ECO is taken back, wires and parasitics with it, where it made timing worse.
proc begin_round {} {
    begin_trial
}

proc end_round {keep} {
    end_trial [expr {$keep ? "-keep" : "-undo"}]
}
