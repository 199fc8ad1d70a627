proc rise_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# the view's max_clock_tree_path at the pin's slew
proc view_insertion {lib_file pin slew} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set start [string first "max_clock_tree_path" $text $start]
    if {$start < 0} {
        return 0.0
    }
    regexp -start $start {cell_rise\((\w+)\)[^v]*values\("([^"]+)"\)} $text -> template values
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set start [string first "lu_table_template($template)" $text]
    regexp -start $start {index_1\("([^"]+)"\)} $text -> index
    set index [split $index ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    lassign [lrange $index [expr {$i - 1}] $i] x0 x1
    lassign [lrange $values [expr {$i - 1}] $i] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc partition_arrivals {} {
    set arrivals {}
    foreach partition [instances_of prach_branch] {
        set name [$partition getName]
        set slew [get_property [get_pins $name/clk] slew_max_rise]
        set insertion [view_insertion build/prach_branch/prach_branch_slow.lib clk $slew]
        dict set arrivals $name [list [rise_arrival $name/clk] $insertion]
    }
    return $arrivals
}

proc partition_mean {arrivals} {
    set sum 0.0
    dict for {name arrival} $arrivals {
        set sum [expr {$sum + [tcl::mathop::+ {*}$arrival]}]
    }
    return [expr {$sum / [dict size $arrivals]}]
}

# delay cells at a tree's root until its registers reach the target at slow
proc delay_root {mux clock target name} {
    set block [ord::get_db_block]
    set root [[[$block findInst $mux] findITerm X] getNet]
    set point [location [$block findInst $mux]]
    set point [list [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
    set delays 0
    while {[set gap [expr {$target - [mean_clock_arrival $clock slow]}]] > $::level(root_balance) && $delays < 16} {
        set cell [expr {$gap > $::level(delay_step) ? $::level(clock_delay_cell) : $::level(clock_buffer_cell)}]
        insert_buffer -net [$root getName] -buffer_cell $cell \
            -buffer_name ${name}_$delays -net_name ${name}_$delays -location $point
        incr delays
        estimate_parasitics -placement
    }
    return $delays
}

# mean slow arrival at the clock pins of the top's own flip-flops, partitions, SRAMs and the
# unclocked spares left out
proc top_register_arrival {} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_register $inst]} {
            set sum [expr {$sum + [rise_arrival [$inst getName]/CLK]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

proc report_balance {what} {
    set register_arrival [top_register_arrival]
    puts [format "top registers %s: mean clock arrival %.3f ns" $what $register_arrival]
    dict for {name arrival} [partition_arrivals] {
        lassign $arrival pin_arrival insertion
        puts [format "%s: clock pin at %.3f ns, view insertion %.3f ns, registers at %.3f ns (%+.3f ns from the top's)" \
            $name $pin_arrival $insertion [expr {$pin_arrival + $insertion}] \
            [expr {$pin_arrival + $insertion - $register_arrival}]]
    }
}

# delay cells ahead of each partition's clock pin until its registers reach the top's mean arrival
proc delay_partitions {target name} {
    set delays 0
    dict for {partition arrival} [partition_arrivals] {
        set step 0
        while {[set gap [expr {$target - [tcl::mathop::+ {*}[dict get [partition_arrivals] $partition]]}]] > $::level(root_balance) && $step < 8} {
            # ahead of the buffer that drives the pin, so that the delay cell sees a small load
            set pin_net [[[[ord::get_db_block] findInst $partition] findITerm clk] getNet]
            set driver [[$pin_net getFirstOutput] getInst]
            set input [get_pins [$driver getName]/A]
            set net [get_full_name [get_nets -of_objects $input]]
            set cell $::level(clock_buffer_cell)
            foreach {least delay_cell} $::level(partition_delay_cells) {
                if {$gap > $least} {
                    set cell $delay_cell
                    break
                }
            }
            insert_buffer -net $net -buffer_cell $cell -buffer_name ${name}_${partition}_$step \
                -net_name ${name}_${partition}_$step -load_pins $input
            incr step
            incr delays
            estimate_parasitics -global_routing
        }
    }
    return $delays
}
