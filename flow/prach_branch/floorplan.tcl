set block [ord::get_db_block]
lassign $::level(die) die_width die_height
set margin_x [expr {ceil($::level(core_margin) / $::kit(site_width)) * $::kit(site_width)}]
set margin_y [expr {ceil($::level(core_margin) / $::kit(row_height)) * $::kit(row_height)}]
set core_top [expr {$margin_y + floor(($die_height - 2 * $margin_y) / $::kit(row_height)) * $::kit(row_height)}]
initialize_floorplan -site $::kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] $core_top]
make_kit_tracks

# SRAMs: two facing pairs on the west side, lane order from north to south. In each pair the
# upper bank keeps its pins on its south edge and the lower one is mirrored, so both pin rows face
# the pair's lane logic between them.
set banks [instances_of $::kit(sram)]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set halo $::level(sram_halo)
set west [expr {$margin_x + $halo}]
set south [expr {$margin_y + $halo}]
set north [expr {$core_top - $::level(north_band) - $halo}]
set pairs [expr {([llength $banks] + 1) / 2}]
set free [expr {$north - $south - [llength $banks] * $bank_height - ($pairs - 1) * 2 * $halo}]
set channel [expr {$free / $pairs}]

set top [expr {$north}]
foreach {upper lower} $banks {
    place_macro_at $upper $west [expr {$top - $bank_height}] R0
    set top [expr {$top - $bank_height - $channel}]
    if {$lower ne ""} {
        place_macro_at $lower $west [expr {$top - $bank_height}] MX
    }
    set top [expr {$top - $bank_height - 2 * $halo}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins: the branch link on the north edge, all others grouped at the south-east corner
set north_pins {}
foreach pattern $::level(north_ports) {
    foreach port [get_ports $pattern] {
        lappend north_pins [get_name $port]
    }
}
set south_pins {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_name $port] ni $north_pins} {
        lappend south_pins [get_name $port]
    }
}
set south_start [expr {$die_width - $::level(south_region)}]

# The lowest bank covers the west end of the south pins (x = 770 to 795 um) from y = 15 um and blocks
# Metal2 to Metal4 above it, so a pin there reaches the logic only along the strip below the bank, on
# Metal3 and Metal5 (about 66 tracks). With 104 pins there the strip overflowed, and the router sent
# bist_addr[0] and corr_data[22] 1.7 to 1.9 mm round it. Only the scan ports go under the bank:
# scan_en is constant in every mode, test_mode is read by nothing here, and scan_in and scan_out have
# their whole shift period. Each takes a track of its own, alternating layers westward from the
# bank's edge, so 34 wires share the strip. The other pins start at the bank's edge, where they run
# north at once.
set bank_east 0.0
foreach bank $banks {
    set bank_east [expr {max($bank_east, [ord::dbu_to_microns [[$bank getBBox] xMax]])}]
}
set under_bank {}
foreach pattern $::level(south_pins_under_bank) {
    foreach port [get_ports $pattern] {
        lappend under_bank [get_name $port]
    }
}
set track [expr {floor($bank_east / $::kit(site_width)) * $::kit(site_width)}]
if {$track > $bank_east - $::kit(site_width) / 2} {
    set track [expr {$track - $::kit(site_width)}]
}
set layer_index 0
foreach pin [lreverse [lsort -dictionary $under_bank]] {
    if {$track < $south_start} {
        error "the ports under the bank do not fit between $south_start and $bank_east um"
    }
    place_pin -pin_name $pin -layer [lindex {Metal2 Metal4} $layer_index] -location [list $track 0] \
        -force_to_die_boundary
    set layer_index [expr {1 - $layer_index}]
    set track [expr {$track - $::kit(site_width)}]
}
puts [format "south pins under the bank: %d, from x = %.2f um" [llength $under_bank] \
    [expr {$track + $::kit(site_width)}]]

# The clock pin keeps its place of run 4, at the west side of the column next to the bank's keep-out,
# where the tree's root and the banks' clock buffers stand nearest the channels. Left to place_pins
# among the pins east of the bank it went to x = 851 um.
set clock_x [expr {ceil(($bank_east + $::level(sram_halo) + $::level(clock_pin_offset)) / $::kit(site_width)) \
    * $::kit(site_width)}]
place_pin -pin_name clk -layer Metal4 -location [list $clock_x 0] -force_to_die_boundary
puts [format "clock pin at x = %.2f um" $clock_x]

set east_pins {}
foreach pin $south_pins {
    if {$pin ni $under_bank && $pin ne "clk"} {
        lappend east_pins $pin
    }
}
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $east_pins -region bottom:[format %.2f $bank_east]-$die_width

# 239 pins share the 85 um east of the bank over the top's gap, on tracks of both layers
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks \
    -exclude left:* -exclude right:*

# scan flops go in before the grid
puts "scan flops swapped: [swap_scan_flops scan_en]"
puts "clock gates moved onto scan_en: [gate_test_enables scan_en]"

# Each lane's logic starts in its own pair's channel. The banks in the middle stand back to back
# and block Metal2 to Metal4, so logic that strays into the other channel must cross through the
# east column, which is sized for the buses alone. The phasor generator takes the east end of the
# upper channel: from the north band all its terms would pass the top bank in the column too.
# The regions hold for the first placements only.
set units [cone_groups $::level(unit_pattern)]
set phasor_placed 0
foreach {upper lower} $banks {
    set members {}
    foreach bank [list $upper $lower] {
        if {$bank ne "" && [regexp $::level(unit_pattern) [$bank getName] -> lane]} {
            lappend members {*}[dict get $units $lane]
        }
    }
    set y0 [expr {[ord::dbu_to_microns [[$lower getBBox] yMax]] + $halo}]
    set y1 [expr {[ord::dbu_to_microns [[$upper getBBox] yMin]] - $halo}]
    set x1 [expr {[ord::dbu_to_microns [[$upper getBBox] xMax]] + $halo}]
    if {!$phasor_placed} {
        set x0 [expr {$x1 - $::level(phasor_width)}]
        puts "phasor generator: [placement_region phasor [list [list $x0 $y0 $x1 $y1]] [dict get $units $::level(phasor_unit)]] cells"
        set x1 $x0
        set phasor_placed 1
    }
    set name lanes_[llength [$block getRegions]]
    puts "$name: [placement_region $name [list [list $margin_x $y0 $x1 $y1]] $members] cells"
}
