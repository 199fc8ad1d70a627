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
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_start-$die_width

# about 280 pins share the 110 um over the top's gap, so they take every track of both layers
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
