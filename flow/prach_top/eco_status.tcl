set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_sinks [expr {$::level(spare_fanout) - 1}]

# registers by their name in the RTL, without the suffix that synthesis adds
array set registers {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![is_spare $inst]} {
        set registers([string map {\\ {}} [regsub {\$.*$} [$inst getName] {}]]) $inst
    }
}

proc register {name} {
    if {![info exists ::registers($name)]} {
        error "eco: no register $name"
    }
    return $::registers($name)
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $name"
    }
    return $iterm
}

proc pin_net {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$name is open"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc driver {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        return ""
    }
    return [$iterm getInst]
}

proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# A signal is the net that a tree of buffers and inverters hangs from, with the parity of the
# inverters between it and the net, walked up to the first other driver. Repair inserts single
# inverters between buffers, so that two pins of one select can reach it through inverter pairs
# that no buffer-only walk, or one through adjacent pairs, would join.
proc source_net {net} {
    set parity 0
    while {[set inst [driver $net]] ne "" && ([is_buffer $inst] || [is_inverter $inst])} {
        set parity [expr {$parity ^ [is_inverter $inst]}]
        set net [pin_net $inst A]
    }
    return [list $net $parity]
}

proc signal_name {signal} {
    lassign $signal net parity
    return "[expr {$parity ? {inverted } : {}}][$net getName]"
}

# the nets of a signal's tree that carry it at its own polarity
proc tree_nets {signal} {
    lassign $signal root parity
    set nets [list [list $root $parity]]
    set found {}
    for {set k 0} {$k < [llength $nets]} {incr k} {
        lassign [lindex $nets $k] net inverted
        if {!$inverted} {
            lappend found $net
        }
        foreach iterm [sinks $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend nets [list [pin_net $inst X] $inverted]
            } elseif {[is_inverter $inst]} {
                lappend nets [list [pin_net $inst Y] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

# to the farthest pin of a branch, so that a new sink joins a branch that is near and compact
proc distance {net x y} {
    set farthest 0
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] px py
        set farthest [expr {max($farthest, abs($px - $x) + abs($py - $y))}]
    }
    return $farthest
}

proc drives_clock_pins {net} {
    foreach iterm [sinks $net] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

# The branch of root's buffer tree nearest x y that takes one more sink within the fanout limit,
# with its distance. A leaf clocks registers, a trunk net drives only the tree's buffers.
proc nearest_branch {root x y kind} {
    set best ""
    set best_span ""
    foreach net [tree_nets $root] {
        set clocks [drives_clock_pins $net]
        if {[llength [sinks $net]] > $::max_sinks || ($kind eq "leaf" && !$clocks) || ($kind eq "trunk" && $clocks)} {
            continue
        }
        set span [distance $net $x $y]
        if {$best eq "" || $span < $best_span} {
            set best $net
            set best_span $span
        }
    }
    if {$best eq ""} {
        error "eco: no $kind of [signal_name $root] with fewer than $::level(spare_fanout) sinks"
    }
    return [list $best $best_span]
}

proc branch {root x y} {
    return [lindex [nearest_branch $root $x $y any] 0]
}

# The tree builder fills nearly every leaf to the fanout limit, so a flop with no leaf with room
# within the level's longest wire gets a spare sg13g2_buf_8, the tree's own leaf buffer, as a leaf
# of its own on the nearest trunk net. Its clock then passes as many buffers as its neighbours'.
proc clock_branch {root x y name} {
    lassign [nearest_branch $root $x $y leaf] leaf span
    if {$span <= $::level(max_wire_length) * $::dbu} {
        return $leaf
    }
    set buffer [take $x $y sg13g2_buf_8]
    wire $buffer A [lindex [nearest_branch $root $x $y trunk] 0]
    set leaf [new_net $name]
    wire $buffer X $leaf
    return $leaf
}

# the other input of the AND pair that takes pin
proc partner {inst pin} {
    set pairs {A1 A2 A2 A1 B1 B2 B2 B1}
    if {![dict exists $pairs $pin]} {
        error "eco: [$inst getName]/$pin is in no AND pair"
    }
    return [pin_net $inst [dict get $pairs $pin]]
}

# the AND-OR-invert gate behind an inverter on a register's D
proc d_gate {register} {
    set inverter [driver [pin_net $register D]]
    if {$inverter eq "" || ![is_inverter $inverter]} {
        error "eco: [$register getName]/D has no inverter"
    }
    set gate [driver [pin_net $inverter A]]
    if {$gate eq "" || ![string match sg13g2_a22oi_* [[$gate getMaster] getName]]} {
        error "eco: [$register getName]/D is not an AND-OR-invert term"
    }
    return $gate
}

# the input of gate whose net comes from net through buffers and inverter pairs
proc pin_from {gate net} {
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [source_net [$iterm getNet]] eq [list $net 0]} {
            return [[$iterm getMTerm] getName]
        }
    }
    error "eco: [$gate getName] takes no input from [$net getName]"
}

# the free spare of a kind nearest x y
set used {}
proc take {x y master} {
    set best ""
    foreach inst [spare_instances] {
        if {[[$inst getMaster] getName] ne $master || $inst in $::used} {
            continue
        }
        lassign [centre $inst] sx sy
        set span [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $span < $best_span} {
            set best $inst
            set best_span $span
        }
    }
    if {$best eq ""} {
        error "eco: no free $master"
    }
    lappend ::used $best
    $best setDoNotTouch 0
    return $best
}

set touched {}
proc wire {inst pin net} {
    set iterm [pin $inst $pin]
    set old [$iterm getNet]
    # the spares' tie nets are dont_touch, which stops a disconnect, and stay so for the others
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
        lappend ::touched $old
    }
    $iterm connect $net
    lappend ::touched $net
    puts "eco: [$inst getName]/$pin to [$net getName]"
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    return $net
}

# A load that lies more than the level's longest wire beyond every pin of a net is fed through
# spare buffers, the first beside the driver and one every repeater_pitch um toward the load. A
# trial with a single spare sg13g2_buf_8 over 1.9 mm of routed wire gave 1.49 ns of transition.
set repeater_pitch 800.0
proc tap {net x y name} {
    lassign [centre [driver $net]] sx sy
    set span [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$span <= [distance $net $sx $sy] + $::level(max_wire_length) * $::dbu} {
        return $net
    }
    set steps [expr {int(ceil($span / ($::repeater_pitch * $::dbu)))}]
    for {set step 0} {$step < $steps} {incr step} {
        set buffer [take [expr {$sx + ($x - $sx) * $step / $steps}] [expr {$sy + ($y - $sy) * $step / $steps}] \
            sg13g2_buf_8]
        wire $buffer A $net
        set net [new_net ${name}_$step]
        wire $buffer X $net
    }
    return $net
}

# logic that the change taps
set holding [register {u_status_counters.status_data[4]}]
set holding_neighbour [register {u_status_counters.status_data[3]}]
set snapshot [register {u_apb_registers.snapshot[4]}]
set read_data [register {u_apb_registers.read_data[5]}]
set synchronised [register {u_profile_input.synchronised}]

# The holding register's bits load through an AND pair with their source and hold through one
# with their own Q. The load select is the input of the other pair that the neighbouring bit
# shares.
set gate [d_gate $holding]
set hold_pin [pin_from $gate [pin_net $holding Q]]
set load_pins [expr {[string index $hold_pin 0] eq "A" ? {B1 B2} : {A1 A2}}]
set neighbour_sources [lmap iterm [[d_gate $holding_neighbour] getITerms] {
    expr {[$iterm isInputSignal] ? [source_net [$iterm getNet]] : [continue]}
}]
set holding_load ""
foreach load_pin $load_pins {
    set source [source_net [pin_net $gate $load_pin]]
    if {$source in $neighbour_sources} {
        set holding_load $source
    }
}
if {$holding_load eq ""} {
    error "eco: no load select shared by [$holding getName] and [$holding_neighbour getName]"
}

# the snapshot loads from the holding register and holds its own Q
set gate [d_gate $snapshot]
set snapshot_load [source_net [partner $gate [pin_from $gate [pin_net $holding Q]]]]
set snapshot_hold [source_net [partner $gate [pin_from $gate [pin_net $snapshot Q]]]]
set snapshot_reset [source_net [pin_net $snapshot RESET_B]]

# the STATUS read select is the partner of the snapshot's bit in its read term
set read_terms {}
foreach net [tree_nets [list [pin_net $snapshot Q] 0]] {
    foreach iterm [sinks $net] {
        set inst [$iterm getInst]
        if {$inst ne $gate && [regexp {^sg13g2_a2[12]oi_} [[$inst getMaster] getName]]} {
            lappend read_terms [list $inst [[$iterm getMTerm] getName]]
        }
    }
}
if {[llength $read_terms] != 1} {
    error "eco: [llength $read_terms] read terms of [$snapshot getName], not one"
}
set read_select [source_net [partner {*}[lindex $read_terms 0]]]
set read_d [pin_net $read_data D]

foreach {label signal} [list "holding load" $holding_load "snapshot load" $snapshot_load "snapshot hold" $snapshot_hold \
        "snapshot reset" $snapshot_reset "STATUS read select" $read_select "read_data\[5\] D" [list $read_d 0]] {
    puts "eco: $label [signal_name $signal], [llength [tree_nets $signal]] nets"
}

# the cells as they stand, to show afterwards that none was added, removed or moved
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set start_places [cell_places]

proc mean_centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# every mode at both corners on the extracted wires, as the routed repair times them
set ::scene_modes $::level(eco_modes)
foreach mode $::level(eco_modes) {
    read_sdc -mode $mode [file dirname $::env(SDC)]/$mode.sdc
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
}
time_extracted $::out/start_wires
report_slack start

global_route -start_incremental

# the holding bit and its multiplexer beside the status counters
lassign [centre $holding] x y
set holding_flop [take $x $y sg13g2_sdfrbpq_1]
lassign [centre $holding_flop] x y
set holding_mux [take $x $y sg13g2_mux2_1]
set holding_tie [take $x $y sg13g2_tiehi]
puts "eco: status_data\[129\] at [lmap value [centre $holding_flop] {expr {$value / $dbu}}] um"
set holding_q [new_net {u_status_counters.status_data\[129\]}]
set holding_next [new_net eco_status_data_next]
set holding_high [new_net eco_status_data_high]
lassign [centre $holding_mux] x y
wire $holding_mux A0 $holding_q
wire $holding_mux A1 [tap [pin_net $synchronised Q] $x $y eco_synchronised_far]
wire $holding_mux S [branch $holding_load $x $y]
wire $holding_mux X $holding_next
lassign [centre $holding_flop] x y
wire $holding_tie L_HI $holding_high
wire $holding_flop D $holding_next
wire $holding_flop CLK [clock_branch [source_net [pin_net $holding CLK]] $x $y eco_status_data_clock]
wire $holding_flop RESET_B $holding_high
wire $holding_flop Q $holding_q

# the snapshot bit and the read term beside the APB registers
lassign [mean_centre [list $snapshot $read_data]] x y
set snapshot_flop [take $x $y sg13g2_sdfrbpq_1]
lassign [centre $snapshot_flop] x y
set snapshot_gate [take $x $y sg13g2_a22oi_1]
set snapshot_inverter [take $x $y sg13g2_inv_1]
set read_gate [take $x $y sg13g2_a21oi_1]
set read_inverter [take $x $y sg13g2_inv_1]
puts "eco: snapshot\[129\] at [lmap value [centre $snapshot_flop] {expr {$value / $dbu}}] um"
set snapshot_q [new_net {u_apb_registers.snapshot\[129\]}]
set snapshot_next_n [new_net eco_snapshot_next_n]
set snapshot_next [new_net eco_snapshot_next]
set read_next_n [new_net eco_read_data_next_n]
set read_next [new_net eco_read_data_next]
lassign [centre $snapshot_gate] x y
wire $snapshot_gate A1 [branch $snapshot_load $x $y]
wire $snapshot_gate A2 $holding_q
wire $snapshot_gate B1 $snapshot_q
wire $snapshot_gate B2 [branch $snapshot_hold $x $y]
wire $snapshot_gate Y $snapshot_next_n
wire $snapshot_inverter A $snapshot_next_n
wire $snapshot_inverter Y $snapshot_next
lassign [centre $snapshot_flop] x y
wire $snapshot_flop D $snapshot_next
wire $snapshot_flop CLK [clock_branch [source_net [pin_net $snapshot CLK]] $x $y eco_snapshot_clock]
wire $snapshot_flop RESET_B [branch $snapshot_reset $x $y]
wire $snapshot_flop Q $snapshot_q
lassign [centre $read_gate] x y
wire $read_data D $read_next
wire $read_gate A1 [branch $read_select $x $y]
wire $read_gate A2 $snapshot_q
wire $read_gate B1 $read_d
wire $read_gate Y $read_next_n
wire $read_inverter A $read_next_n
wire $read_inverter Y $read_next

# the register that feeds a scan pin, through the buffers and inverters of repair, which keep the
# chain's polarity
proc scan_source {net} {
    set inversions 0
    while {[set inst [driver $net]] ne "" && ([is_buffer $inst] || [is_inverter $inst])} {
        incr inversions [is_inverter $inst]
        set net [pin_net $inst A]
    }
    if {$inversions % 2} {
        error "eco: [$net getName] reaches a scan pin inverted"
    }
    return $inst
}

# The places where each chain's top segment can take a register: the SCD of each register after
# the first, and the input of the buffer that drives scan_out, where the net there reaches it
# without inversion.
proc chain_cuts {} {
    set chains {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            continue
        }
        set cuts {}
        set last [driver [$bterm getNet]]
        if {$last ne "" && ![is_flop $last] && ![catch {scan_source [pin_net $last A]}]} {
            lappend cuts [pin $last A]
        }
        set inst [scan_source [$bterm getNet]]
        set registers 0
        while {$inst ne "" && [is_flop $inst]} {
            set cuts [linsert $cuts 0 [pin $inst SCD]]
            incr registers
            set inst [scan_source [pin_net $inst SCD]]
        }
        lappend chains [$bterm getName] [list $registers [lrange $cuts 1 end]]
    }
    return $chains
}

proc half_perimeter {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# wire added by putting a register at x y into the chain at cut
proc added_wire {cut x y} {
    set before {}
    set after [list [list $x $y]]
    foreach iterm [[$cut getNet] getITerms] {
        lappend before [centre [$iterm getInst]]
        if {$iterm ne $cut} {
            lappend after [centre [$iterm getInst]]
        }
    }
    lassign [centre [$cut getInst]] cx cy
    return [expr {[half_perimeter $after] - [half_perimeter $before] + abs($cx - $x) + abs($cy - $y)}]
}

proc has_reset {flop} {
    set source [driver [pin_net $flop RESET_B]]
    return [expr {$source ne "" && ![string match sg13g2_tie* [[$source getMaster] getName]]}]
}

# Each new register joins a different chain among those whose top segment is shortest, so that the
# segments stay within one register of each other, at the cut that adds the least wire: it takes
# the net that fed the cut pin, and its Q feeds that pin. A register without a reset never ends a
# chain, because in function scan_out shows the last register, which must be known after reset;
# the holding bit there left scan_out[15] unknown until the first status capture.
set chains [chain_cuts]
set chained {}
set cut_pins {}
foreach flop [list $holding_flop $snapshot_flop] {
    set free [dict filter $chains script {port chain} {expr {$port ni $chained}}]
    set shortest [tcl::mathfunc::min {*}[lmap chain [dict values $free] {lindex $chain 0}]]
    lassign [centre $flop] x y
    set best ""
    dict for {port chain} $free {
        if {[lindex $chain 0] != $shortest} {
            continue
        }
        foreach cut [lindex $chain 1] {
            if {![is_flop [$cut getInst]] && ![has_reset $flop]} {
                continue
            }
            set cost [added_wire $cut $x $y]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $port $cut]
                set best_cost $cost
            }
        }
    }
    lassign $best port cut
    lappend chained $port
    lappend cut_pins $cut
    set successor [$cut getInst]
    set pin_name [[$cut getMTerm] getName]
    puts [format "eco: %s joins %s (%d registers in the top) ahead of %s/%s, %.0f um of wire added" [$flop getName] \
        $port $shortest [$successor getName] $pin_name [expr {$best_cost / $dbu}]]
    lassign [centre $successor] sx sy
    set index [llength $chained]
    wire $flop SCD [tap [$cut getNet] $x $y eco_scan_in_$index]
    wire $successor $pin_name [tap [pin_net $flop Q] $sx $sy eco_scan_out_$index]
    wire $flop SCE [branch [source_net [pin_net $holding SCE]] $x $y]
}

# every input of a used spare now off the spare ties
foreach inst $used {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [string match spare_*_low_* [[$iterm getNet] getName]]} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
        }
    }
}

# Only the wires of nets whose pins changed are routed again. The database is saved ahead of each
# extraction, which drops the router's patches.
set rerouted {}
proc route_touched {stage} {
    foreach net [lsort -unique $::touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend ::rerouted $net
    }
    set ::touched {}
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::out/reports/${stage}_drc.rpt -bottom_routing_layer $::level(min_layer) \
        -top_routing_layer $::level(max_layer)
    check_antennas -report_file $::out/reports/${stage}_antenna.rpt
    save_stage $stage
}
route_touched $stage
time_extracted $::out/${stage}_wires
report_slack routed

# A changed pin that misses hold, or keeps less than the flow's margin, takes a spare buffer.
set changed [list [pin $holding_flop D] [pin $holding_flop SCD] [pin $snapshot_flop D] [pin $snapshot_flop SCD] \
    [pin $read_data D]]
lappend changed {*}$cut_pins
set wires ${stage}_wires
set delayed 0
foreach iterm $changed {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slack [get_property [get_pins $name] slack_min]
    if {$slack >= $::level(hold_margin)} {
        continue
    }
    if {!$delayed} {
        global_route -start_incremental
    }
    lassign [centre [$iterm getInst]] x y
    set buffer [take $x $y sg13g2_buf_2]
    set net [new_net eco_hold_$delayed]
    wire $buffer A [$iterm getNet]
    wire [$iterm getInst] [[$iterm getMTerm] getName] $net
    wire $buffer X $net
    puts [format "eco: %s kept %.3f ns of hold, now behind %s" $name $slack [$buffer getName]]
    incr delayed
}
if {$delayed} {
    route_touched $stage
    set wires ${stage}_hold_wires
    time_extracted $::out/$wires
    report_slack "hold repaired"
}
file rename -force $::out/$wires.spef $::out/$stage.spef
write_verilog $::out/$stage.v

# no cell added, removed, resized or moved
set moved {}
set places [cell_places]
dict for {name place} $start_places {
    if {![dict exists $places $name] || [dict get $places $name] ne $place} {
        lappend moved $name
    }
}
if {[llength $moved] > 0 || [dict size $places] != [dict size $start_places]} {
    error "eco: [llength $moved] cells changed or moved, [dict size $places] cells against [dict size $start_places]: [lrange $moved 0 9]"
}
set rerouted [lsort -unique $rerouted]
puts "eco: [dict size $places] cells in their places, [llength $used] spares used, [llength $rerouted] nets routed again"

set list [open $::out/reports/eco_cells.txt w]
foreach inst $used {
    puts $list "[$inst getName] [[$inst getMaster] getName] [lmap value [centre $inst] {expr {$value / $dbu}}]"
}
close $list
set list [open $::out/reports/eco_nets.txt w]
foreach net $rerouted {
    puts $list [$net getName]
}
close $list

# the new registers' paths
foreach flop [list $holding_flop $snapshot_flop] {
    report_checks -path_delay max -through [get_pins [$flop getName]/D] -digits 3
    report_checks -path_delay min -through [get_pins [$flop getName]/D] -digits 3
    report_checks -path_delay min -through [get_pins [$flop getName]/SCD] -digits 3
}
report_checks -path_delay max -through [get_pins [$read_inverter getName]/Y] -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
