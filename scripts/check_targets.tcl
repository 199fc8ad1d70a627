#!/usr/bin/env tclsh

lassign $argv design def_file
set ::level(blocks) {}
source flow/lib/views.tcl
source flow/$design/setup.tcl

set passed 0
set failed 0
proc check {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

# sizes of cells and macros from the kit's LEF
proc read_sizes {file} {
    set channel [open $file]
    set macro ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            set ::size($macro) [list $width $height]
            set macro ""
        }
    }
    close $channel
}
read_sizes $::kit(cell_lef)
read_sizes $::kit(sram_lef)
foreach block $::level(blocks) {
    read_sizes build/$block/$block.lef
}

# DEF statements of one section, each as a list of words
proc section {text name} {
    set start [string first "\n$name " $text]
    set end [string first "\nEND $name" $text $start]
    if {$start < 0 || $end < 0} {
        return {}
    }
    set body [string range $text [string first "\n" $text $start+1] $end]
    set statements {}
    foreach statement [split $body ";"] {
        set statement [string trim $statement]
        if {[string match "-*" $statement]} {
            lappend statements [regexp -all -inline {\S+} $statement]
        }
    }
    return $statements
}

set channel [open $def_file]
set text [read $channel]
close $channel
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
foreach value {die_x0 die_y0 die_x1 die_y1} {
    set $value [expr {[set $value] / double($dbu)}]
}

# rows
set rows {}
set row_area 0.0
foreach {all x y count step} [regexp -all -inline {\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $text] {
    set x0 [expr {$x / double($dbu)}]
    set y0 [expr {$y / double($dbu)}]
    set x1 [expr {$x0 + $count * $step / double($dbu)}]
    lappend rows [list $x0 $y0 $x1 [expr {$y0 + $::kit(row_height)}]]
    set row_area [expr {$row_area + ($x1 - $x0) * $::kit(row_height)}]
}

# components
set cell_area 0.0
set macro_area 0.0
set banks {}
set blocks {}
set cells {}
set unplaced 0
foreach words [section $text COMPONENTS] {
    set name [lindex $words 1]
    set master [lindex $words 2]
    set master_of($name) $master
    set at [lsearch -regexp $words {^(PLACED|FIXED|FIRM|COVER)$}]
    if {$at < 0} {
        incr unplaced
        continue
    }
    set x [expr {[lindex $words $at+2] / double($dbu)}]
    set y [expr {[lindex $words $at+3] / double($dbu)}]
    set orient [lindex $words $at+5]
    lassign $size($master) width height
    if {$orient in {E W FE FW}} {
        lassign [list $height $width] width height
    }
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {$master eq $::kit(sram)} {
        set macro_area [expr {$macro_area + $width * $height}]
        lappend banks [list $name $orient {*}$box]
    } elseif {$master in $::level(blocks)} {
        set macro_area [expr {$macro_area + $width * $height}]
        lappend blocks [list $name $orient {*}$box]
    } elseif {![string match sg13g2_fill* $master] && ![string match sg13g2_decap* $master]} {
        set cell_area [expr {$cell_area + $width * $height}]
        lappend cells [list $name {*}$box]
        if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
            set ::is_flop($name) 1
        }
    }
}
check placed [expr {$unplaced == 0}] "$unplaced unplaced instances"

# utilization of the rows left after the keep-outs
if {[llength $blocks] > 0} {
    set row_area 0.0
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        set free [expr {$x1 - $x0}]
        foreach block $blocks {
            lassign [lrange $block 2 5] bx0 by0 bx1 by1
            if {$y0 < $by1 && $by0 < $y1} {
                set free [expr {$free - max(0.0, min($x1, $bx1) - max($x0, $bx0))}]
            }
        }
        set row_area [expr {$row_area + $free * ($y1 - $y0)}]
    }
}
set row_util [expr {$cell_area / $row_area}]
check utilization [expr {$row_util <= $::level(max_row_util)}] \
    [format "cells %.0f um2 on %.0f um2 of rows: %.1f%% (at most %.0f%%), with SRAMs %.1f%% of the die" \
        $cell_area $row_area [expr {100 * $row_util}] [expr {100 * $::level(max_row_util)}] \
        [expr {100 * ($cell_area + $macro_area) / (($die_x1 - $die_x0) * ($die_y1 - $die_y0))}]]

# SRAM keep-outs: no row and no cell within the halo
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}
set halo $::level(sram_halo)
set intruders {}
foreach bank $banks {
    lassign $bank name orient x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach row $rows {
        if {[overlaps $row $keepout]} {
            lappend intruders "row at y [lindex $row 1] by $name"
        }
    }
    foreach cell $cells {
        if {[overlaps [lrange $cell 1 4] $keepout]} {
            lappend intruders "[lindex $cell 0] by $name"
        }
    }
}
check sram_keepout [expr {[llength $intruders] == 0}] \
    "[llength $banks] SRAMs, halo $halo um, [llength $intruders] rows or cells inside[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

if {[llength $::level(blocks)] == 0} {
# one SRAM a lane, stacked on the west edge in facing pairs from north to south
set channel [open rtl/prach_pkg.sv]
regexp {LANES\s*=\s*(\d+)} [read $channel] -> lanes
close $channel
check sram_count [expr {[llength $banks] == $lanes}] "[llength $banks] SRAMs for $lanes lanes"
set banks [lsort -real -decreasing -index 3 $banks]
set orients {}
set west_ok 1
foreach bank $banks {
    lappend orients [lindex $bank 1]
    if {[lindex $bank 2] > $die_x0 + $::level(core_margin) + $halo + 1.0} {
        set west_ok 0
    }
}
set pairs_ok [expr {[llength $banks] % 2 == 0}]
foreach {upper lower} $banks {
    if {$lower eq "" || [lindex $upper 1] ne "N" || [lindex $lower 1] ne "FS" || [lindex $lower 5] >= [lindex $upper 3]} {
        set pairs_ok 0
    }
}
check sram_orientation [expr {$pairs_ok && $west_ok}] "north to south: $orients (N above FS in each pair), west edge [expr {$west_ok ? "kept" : "left"}]"

set column [expr {$die_x1 - $::level(core_margin) - ([lindex $banks 0 4] + $halo)}]
check east_column [expr {$column < 100.0}] [format "%.1f um of rows east of the SRAMs (under 100)" $column]

# pin sides by port prefix
set misplaced {}
set count 0
set south_start [expr {$die_x1 - $::level(south_region)}]
foreach words [section $text PINS] {
    set pin [lindex $words 1]
    if {[lsearch -regexp $words {^(POWER|GROUND)$}] >= 0} {
        continue
    }
    set at [lsearch -regexp $words {^(PLACED|FIXED)$}]
    if {$at < 0} {
        lappend misplaced "$pin unplaced"
        continue
    }
    incr count
    set x [expr {[lindex $words $at+2] / double($dbu)}]
    set y [expr {[lindex $words $at+3] / double($dbu)}]
    set layer [lindex $words [lsearch $words LAYER]+1]
    set north 0
    foreach pattern $::level(north_ports) {
        if {[string match $pattern $pin]} {
            set north 1
        }
    }
    if {$north && $y < $die_y1 - 1.0} {
        lappend misplaced "$pin not on the north edge"
    } elseif {!$north && ($y > $die_y0 + 1.0 || $x < $south_start)} {
        lappend misplaced "$pin not in the south-east group ($x, $y)"
    }
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend misplaced "$pin on $layer"
    }
}
check pin_sides [expr {[llength $misplaced] == 0}] \
    "$count pins, [llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

} else {
# top: partitions in a row on the north edge, SRAM row below, pins by edge
proc edge_of {patterns pin} {
    foreach {edge list} $patterns {
        foreach pattern $list {
            if {[string match $pattern $pin]} {
                return $edge
            }
        }
    }
    return ""
}

set channel [open rtl/prach_pkg.sv]
regexp {LANES\s*=\s*(\d+)} [read $channel] -> lanes
close $channel
check sram_count [expr {[llength $banks] == $lanes}] "[llength $banks] SRAMs for $lanes hypotheses"

set banks [lsort -real -index 2 $banks]
set row_ok 1
set gaps {}
set previous ""
foreach bank $banks {
    if {[lindex $bank 1] ne "N" || abs([lindex $bank 3] - [lindex $banks 0 3]) > 1e-3} {
        set row_ok 0
    }
    if {$previous ne ""} {
        lappend gaps [format %.1f [expr {[lindex $bank 2] - [lindex $previous 4]}]]
    }
    set previous $bank
}
set narrowest [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : 0}]
check sram_row [expr {$row_ok && $narrowest >= $::level(min_sram_gap)}] \
    "orientations [lmap bank $banks {lindex $bank 1}] in one row, gaps $gaps um (at least $::level(min_sram_gap))"

set blocks [lsort -real -index 2 $blocks]
set order [lmap block $blocks {lindex $block 0}]
set expected {}
for {set branch 0} {$branch < [llength $blocks]} {incr branch} {
    lappend expected u_branch$branch
}
set channels {}
set north_ok 1
set previous ""
foreach block $blocks {
    if {[lindex $block 5] < $die_y1 - $::level(north_margin) - 1.0} {
        set north_ok 0
    }
    if {$previous ne ""} {
        lappend channels [format %.2f [expr {[lindex $block 2] - [lindex $previous 4]}]]
    }
    set previous $block
}
set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
check partitions [expr {$order eq $expected && $north_ok && $widest <= $::level(channel)}] \
    "west to east $order on the north edge, channels $channels um (at most $::level(channel))"

# each partition's port registers stand in the band below it, not merged into one set
set counts {}
set astray 0
set bank_south [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 3}]]
for {set branch 0} {$branch < [llength $blocks]} {incr branch} {
    lassign [lindex $blocks $branch] name orient x0 y0 x1 y1
    set count 0
    foreach cell $cells {
        if {[regexp "^g_port\\\\?\\\[$branch\\\\?\\\]\\.u_port_register\\." [lindex $cell 0]] && [info exists ::is_flop([lindex $cell 0])]} {
            incr count
            lassign [lrange $cell 1 4] cx0 cy0 cx1 cy1
            if {$cx0 < $x0 || $cx1 > $x1 || $cy1 > $bank_south} {
                incr astray
            }
        }
    }
    lappend counts $count
}
check port_registers [expr {[llength [lsort -unique $counts]] == 1 && [lindex $counts 0] == $::level(port_registers) && $astray == 0}] \
    "port registers of u_branch0 to u_branch3: $counts (each $::level(port_registers)), $astray outside the band below their partition"

set misplaced {}
set count 0
foreach words [section $text PINS] {
    set pin [lindex $words 1]
    if {[lsearch -regexp $words {^(POWER|GROUND)$}] >= 0} {
        continue
    }
    set at [lsearch -regexp $words {^(PLACED|FIXED)$}]
    if {$at < 0} {
        lappend misplaced "$pin unplaced"
        continue
    }
    incr count
    set x [expr {[lindex $words $at+2] / double($dbu)}]
    set y [expr {[lindex $words $at+3] / double($dbu)}]
    set edge [edge_of $::level(pin_edges) $pin]
    set on_edge [expr {$y >= $die_y1 - 1.0 ? "north" : $y <= $die_y0 + 1.0 ? "south" : $x <= $die_x0 + 1.0 ? "west" : $x >= $die_x1 - 1.0 ? "east" : "inside"}]
    if {$edge eq ""} {
        lappend misplaced "$pin has no edge"
    } elseif {$edge ne $on_edge} {
        lappend misplaced "$pin on $on_edge, not $edge"
    } elseif {[regexp {^fe(\d)_} $pin -> branch]} {
        set block [lindex $blocks $branch]
        if {$x < [lindex $block 2] || $x > [lindex $block 4]} {
            lappend misplaced "$pin not above u_branch$branch"
        }
    }
}
check pin_sides [expr {[llength $misplaced] == 0}] \
    "$count pins, [llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

}

# scan chains, traced through the netlist from each scan_in to its scan_out
set pins_of_net {}
set net_of {}
foreach words [section $text NETS] {
    set net [lindex $words 1]
    set members {}
    foreach {open instance pin close} [lrange $words 2 end] {
        if {$open ne "("} {
            break
        }
        lappend members [list $instance $pin]
        dict set net_of "$instance $pin" $net
    }
    dict set pins_of_net $net $members
}
# The next scan flop, or the chain's output port, behind the net and any buffers, delay cells and inverters
# that repair put in between. Repair may feed a scan input from an inverted copy of the net, so
# the polarity is traced and an inverted link is reported.
proc next_in_chain {net port} {
    set nets [list [list $net 0]]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets item]
        lassign $item net inverted
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach member [dict get $::pins_of_net $net] {
            lassign $member instance pin
            if {$instance eq "PIN"} {
                if {$pin eq $port} {
                    return [list end $inverted]
                }
                continue
            }
            set master $::master_of($instance)
            if {$master in $::level(blocks) && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                lappend nets [list [dict get $::net_of "$instance scan_out\[$bit\]"] $inverted]
                continue
            }
            if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
                return [list $instance $inverted [dict get $::net_of "$instance Q"]]
            }
            if {$pin eq "A" && ([string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master])} {
                lappend nets [list [dict get $::net_of "$instance X"] $inverted]
            }
            if {$pin eq "A" && [string match sg13g2_inv* $master]} {
                lappend nets [list [dict get $::net_of "$instance Y"] [expr {!$inverted}]]
            }
        }
    }
    return {}
}

set lengths {}
set chain_errors {}
# spare flops stay out of the chains
set scan_flops 0
foreach {name master} [array get master_of] {
    if {[string match sg13g2_sdf* $master] && ![string match spare_* $name]} {
        incr scan_flops
    }
}
set inverted_links 0
for {set i 0} {$i < $::level(scan_chains)} {incr i} {
    set net [dict get $net_of "PIN scan_in\[$i\]"]
    set length 0
    set last ""
    while 1 {
        set step [next_in_chain $net scan_out\[$i\]]
        if {$step eq "" || $length > $scan_flops} {
            lappend chain_errors "chain $i broken after $length flops"
            break
        }
        incr inverted_links [lindex $step 1]
        if {[lindex $step 0] eq "end"} {
            break
        }
        lassign $step last inverted net
        incr length
    }
    if {[string match $::level(sync_first_stage) $last]} {
        lappend chain_errors "chain $i ends on $last"
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set stitched [tcl::mathop::+ {*}$lengths]
check scan_chains [expr {[llength $chain_errors] == 0 && [llength $lengths] == $::level(scan_chains)}] \
    "[llength $lengths] chains, $inverted_links inverting links[expr {[llength $chain_errors] ? ": [lrange $chain_errors 0 4]" : ""}]"
check scan_balance [expr {$longest - $shortest <= 1 && $stitched == $scan_flops}] \
    "lengths $shortest to $longest, $stitched of $scan_flops scan flops stitched"

# routing layers: signals between the level's layers, supplies on Metal1, Metal4 to Metal5 and TopMetal1
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set lowest [lsearch $layer_order $::level(min_layer)]
set highest [lsearch $layer_order $::level(max_layer)]
set stray {}
foreach words [section $text NETS] {
    foreach layer [regexp -all -inline {Metal\d|TopMetal\d} [lrange $words 2 end]] {
        set at [lsearch $layer_order $layer]
        if {$at < $lowest - 1 || $at > $highest} {
            dict set stray $layer 1
        }
    }
}
set layers {}
foreach words [section $text SPECIALNETS] {
    foreach layer [regexp -all -inline {Metal\d|TopMetal\d} $words] {
        dict set layers $layer 1
    }
}
set supply_layers [lsort [dict keys $layers]]
if {[llength $::level(blocks)] == 0} {
    set layers_ok [expr {$::level(max_layer) eq "Metal5" && "TopMetal2" ni $supply_layers}]
} else {
    set layers_ok [expr {$::level(max_layer) eq "TopMetal1" && "TopMetal2" in $supply_layers}]
}
check routing_layers [expr {$::level(min_layer) eq "Metal2" && $layers_ok && [dict size $stray] == 0}] \
    "signals $::level(min_layer) to $::level(max_layer)[expr {[dict size $stray] ? ", wires on [dict keys $stray]" : ""}], supplies on $supply_layers"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
