proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Flops become scan flops of the same drive, the scan data pin left open until the stitch; those
# whose names match a pattern of except stay plain. This runs before the grid because the kit's
# own replacement fails once the grid is built.
proc swap_scan_flops {enable_port {except {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_dfrbp(q?)_([0-9])$} [[$inst getMaster] getName] -> q_only drive]} {
            continue
        }
        set name [$inst getName]
        if {[matches_any $except $name]} {
            continue
        }
        set scan_flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp${q_only}_$drive] "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$scan_flop findITerm SCE] connect $enable_net
        odb::dbInst_destroy $inst
        $scan_flop rename $name
        incr swapped
    }
    return $swapped
}

# clock gates whose test enable is tied or open go onto scan_en
proc gate_test_enables {enable_port} {
    set enable_net [port_net $enable_port]
    set moved 0
    foreach gate [instances_of sg13g2_slgcp_*] {
        set iterm [$gate findITerm SCE]
        set net [$iterm getNet]
        if {$net eq $enable_net} {
            continue
        }
        if {$net ne "NULL" && ![net_is_tied $net]} {
            puts "clock gate [$gate getName]: test enable on [$net getName], left as it is"
            continue
        }
        $iterm disconnect
        $iterm connect $enable_net
        incr moved
    }
    return $moved
}

proc net_is_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# The constant that a chain's port carried before the stitch: the net, and each buffer or tie behind
# it that then drives nothing, back to the tie. Left in place, the net keeps the port's name and
# reads as a second driver of the port in a netlist written from the DEF.
proc remove_constant_cone {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf_[0-9]+|tiehi|tielo)$} [[$inst getMaster] getName]]} {
            return
        }
        lappend drivers $inst
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set input [$inst findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$upstream ne "NULL"} {
            remove_constant_cone $upstream
        }
    }
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain is a loop from the ports: its flops are a strip of the die of equal count, taken
# upward in the strip's west half and back down in its east half, in bands of alternating direction.
proc order_strip {flops band} {
    set placed {}
    foreach flop $flops {
        lappend placed [list $flop {*}[location $flop]]
    }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set ordered {}
    foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {up down} {
        set bands {}
        foreach item $part {
            dict lappend bands [expr {[lindex $item 2] / $band}] $item
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {$flip} {
                set row [lreverse $row]
            }
            set flip [expr {!$flip}]
            foreach item $row {
                lappend ordered [lindex $item 0]
            }
        }
    }
    return $ordered
}

# a flop whose reset pin is driven by logic, not tied off
proc has_reset {flop {through_buffers 0}} {
    set iterm [$flop findITerm RESET_B]
    if {$iterm eq "NULL"} {
        return 0
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [net_is_tied $net]} {
        return 0
    }
    if {!$through_buffers} {
        return 1
    }

    # the repair ahead of placement drives some tied pins through inverters and buffers
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match {sg13g2_[bi][un][fv]_*} [[$driver getMaster] getName]]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL" || [net_is_tied $net]} {
            return 0
        }
    }
    return 1
}

# index of the last flop before position end that may end a chain, or -1
proc tail_candidate {chain end sync_first_stage tail_reset tail_exclude} {
    for {set k [expr {$end - 1}]} {$k >= 0} {incr k -1} {
        set flop [lindex $chain $k]
        if {![string match $sync_first_stage [$flop getName]] && (!$tail_reset || [has_reset $flop [expr {$tail_reset > 1}]])
                && ![matches_any $tail_exclude [$flop getName]]} {
            return $k
        }
    }
    return -1
}

# Chain i runs from the net heads(i) to the output port tails(i). A chain never ends on the first
# stage of a synchronizer, whose capture of the chain's last bit would be a new crossing, nor on a
# register that tail_exclude names. With tail_reset set, it ends on a flop with a reset, so that
# scan_out is known after reset. At 1 a reset pin counts unless a tie drives it directly; at 2 also
# unless the tie reaches it through buffers and inverters, and a chain with no such flop trades its
# last flop for one of the nearest chain's. The partition keeps 1, with which some of its chains end on flops whose
# reset is tied; they end inside the top's chains, whose tails take 2.
proc stitch_scan_chains {heads tails sync_first_stage {tail_reset 0} {tail_exclude {}}} {
    set block [ord::get_db_block]
    set flops [instances_of sg13g2_sdf*]
    set count [llength $heads]
    set placed {}
    foreach flop $flops {
        lappend placed [list $flop {*}[location $flop]]
    }
    set placed [lsort -integer -index 1 $placed]
    set band [ord::microns_to_dbu 20]

    set total [llength $placed]
    set start 0
    set chains {}
    set tailless {}
    for {set i 0} {$i < $count} {incr i} {
        set size [expr {$total / $count + ($i < $total % $count ? 1 : 0)}]
        set strip {}
        foreach item [lrange $placed $start [expr {$start + $size - 1}]] {
            lappend strip [lindex $item 0]
        }
        incr start $size
        set chain [order_strip $strip $band]
        set k [tail_candidate $chain [llength $chain] $sync_first_stage $tail_reset $tail_exclude]
        if {$k >= 0} {
            lappend chain [lindex $chain $k]
            set chain [lreplace $chain $k $k]
        }
        lappend chains $chain
        lappend tailless [expr {$k < 0}]
    }

    # A strip of datapath registers can hold no flop with a reset. At 2 such a chain swaps its last
    # flop for the last fitting flop, short of its tail, of the nearest chain that has one, so that
    # the lengths stay balanced.
    if {$tail_reset > 1} {
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $tailless $i]} {
                continue
            }
            for {set offset 1} {$offset < $count} {incr offset} {
                foreach j [list [expr {$i + $offset}] [expr {$i - $offset}]] {
                    if {$j < 0 || $j >= $count || [lindex $tailless $j]} {
                        continue
                    }
                    set donor [lindex $chains $j]
                    set k [tail_candidate $donor [expr {[llength $donor] - 1}] $sync_first_stage $tail_reset $tail_exclude]
                    if {$k >= 0} {
                        set taker [lindex $chains $i]
                        lset chains $i [lreplace $taker end end [lindex $donor $k]]
                        lset chains $j [lreplace $donor $k $k [lindex $taker end]]
                        lset tailless $i 0
                        puts "scan chain $i ends on [[lindex $donor $k] getName] of chain $j"
                        break
                    }
                }
                if {![lindex $tailless $i]} {
                    break
                }
            }
        }
    }

    foreach chain $chains head $heads tail $tails {
        set net $head
        foreach flop $chain {
            set scan_in [$flop findITerm SCD]
            $scan_in disconnect
            $scan_in connect $net
            set net [output_net $flop Q]
        }
        set old [$tail getNet]
        $tail disconnect
        $tail connect $net
        if {$old ne "NULL"} {
            remove_constant_cone $old
        }
    }

    set lengths {}
    foreach chain $chains {
        lappend lengths [llength $chain]
    }
    return $lengths
}

# scan_en is held by case analysis in function, which hides its tree's transitions from repair;
# capture times it from the tester, so its tree is repaired with the enable free. Port buffering
# passes over a port under case analysis, so the enable gets its port buffer here.
proc repair_scan_enable {args} {
    set port [[ord::get_db_block] findBTerm scan_en]
    set buffered 0
    foreach iterm [[$port getNet] getITerms] {
        if {[string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]] && [llength [[$port getNet] getITerms]] == 1} {
            set buffered 1
        }
    }
    if {!$buffered} {
        set box [$port getBBox]
        insert_buffer -net [get_nets -of_objects [get_ports scan_en]] -buffer_cell $::level(scan_enable_buffer) \
            -buffer_name scan_enable_port -net_name scan_enable_port \
            -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    }
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$args
    set_case_analysis 0 [get_ports scan_en]
}

# Synthesis ties every flop without a reset, and every other constant, to one tie cell, and
# placement spreads that net over the block through buffers and inverters. The router times no
# constant, so it never repairs their transitions, which sign-off judges (1.68 ns at slow on 438
# pins). Each tie's tree is taken out and every load gets a tie cell of its own value, shared by at
# most group_size loads within one tile of tile_um.
proc tie_tree_loads {net value} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
        set next [expr {$output eq "" ? "NULL" : [$output getNet]}]
        if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]} {
            if {$next ne "NULL" && [llength [$next getBTerms]] == 0 && ![$inst isDoNotTouch]} {
                lappend ::tie_tree $inst
                lappend loads {*}[tie_tree_loads $next [expr {[string match {sg13g2_inv_*} $master] ? !$value : $value}]]
                continue
            }
        }
        lappend loads [list $iterm $value]
    }
    return $loads
}

proc cluster_tie_loads {tile_um group_size} {
    set block [ord::get_db_block]
    set tile [ord::microns_to_dbu $tile_um]
    set masters [dict create 1 [lindex $::kit(tie_high) 0] 0 [lindex $::kit(tie_low) 0]]
    set pins [dict create 1 [lindex $::kit(tie_high) 1] 0 [lindex $::kit(tie_low) 1]]
    set ties [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] in [dict values $masters] && ![$inst isDoNotTouch] ? $inst : [continue]}
    }]
    set made 0
    set removed 0
    foreach tie $ties {
        set value [expr {[[$tie getMaster] getName] eq [dict get $masters 1]}]
        set net [[$tie findITerm [dict get $pins $value]] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set ::tie_tree {}
        set loads [tie_tree_loads $net $value]
        if {[llength $loads] <= $group_size && [llength $::tie_tree] == 0} {
            continue
        }

        array unset tiles
        foreach load $loads {
            lassign $load iterm load_value
            set box [[$iterm getInst] getBBox]
            lappend tiles($load_value,[expr {[$box xCenter] / $tile}],[expr {[$box yCenter] / $tile}]) $iterm
        }
        foreach key [lsort [array names tiles]] {
            set load_value [lindex [split $key ,] 0]
            set members $tiles($key)
            for {set first 0} {$first < [llength $members]} {incr first $group_size} {
                set group [lrange $members $first [expr {$first + $group_size - 1}]]
                set name tie_cluster_[incr ::tie_clusters]
                set new [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $masters $load_value]] $name]
                set new_net [odb::dbNet_create $block ${name}_net]
                [$new findITerm [dict get $pins $load_value]] connect $new_net
                set xs {}
                set ys {}
                foreach iterm $group {
                    set box [[$iterm getInst] getBBox]
                    lappend xs [$box xCenter]
                    lappend ys [$box yCenter]
                    $iterm disconnect
                    $iterm connect $new_net
                }
                $new setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
                $new setPlacementStatus PLACED
                incr made
            }
        }

        # the old tree, now without loads
        foreach inst [concat [list $tie] $::tie_tree] {
            foreach iterm [$inst getITerms] {
                set old [$iterm getNet]
                if {$old ne "NULL" && [$old getSigType] eq "SIGNAL"} {
                    $iterm disconnect
                    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                        odb::dbNet_destroy $old
                    }
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    global_connect
    return "$made made, $removed tie cells and buffers removed"
}
