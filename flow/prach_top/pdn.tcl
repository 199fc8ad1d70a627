add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# TopMetal1 pairs on a ninth of the partition pitch, so that one pair runs up each channel and
# each side margin from the south edge to the north edge
set partitions [instances_of prach_branch]
set first [ord::dbu_to_microns [[[lindex $partitions 0] getBBox] xMax]]
set second [ord::dbu_to_microns [[[lindex $partitions 1] getBBox] xMin]]
set pitch [expr {round(($second - $first + [lindex [macro_size [lindex $partitions 0]] 0]) / 9.0 / 0.005) * 0.005}]
set strap_width 10.0
set strap_spacing 10.0
set core_west [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set channel_middle [expr {($first + $second) / 2.0}]
# the offset places a strap's centre: a pair centred in the channel clears both partitions by 4.8 um,
# where a strap that touched a partition was cut at its edge
set pair_west [expr {$channel_middle - $strap_width / 2.0 - $strap_spacing / 2.0 - $core_west}]
set offset [expr {round(fmod($pair_west, $pitch) / 0.005) * 0.005}]

define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $pitch -offset $offset

# Metal5 runs east-west like the Metal1 rails, so it never crosses them and can't feed the band;
# the rails reach a TopMetal1 pair every 102 um. Each strap's via stacks down to the rails block
# Metal2 to Metal5 under it, so the band keeps no more straps than the partitions need.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# TopMetal2 across the whole die, over the partitions too; 15 um lines 10 um apart keep the 5 um
# that wide parallel TopMetal2 lines need, and stay under the layer's 70% density
add_pdn_stripe -grid core -layer TopMetal2 -width 15.0 -spacing 10.0 -pitch 50.0 -offset 2.0
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the partitions' supply pins are TopMetal1 stripes, joined to the straps above them; the halo
# stays inside the 1.76 um to the port buffer strip's rows
define_pdn_grid -macro -name partition -cells prach_branch -halo 1.5 -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM supply pins run upright on Metal4, so dense Metal5 crosses both pin groups
define_pdn_grid -macro -name sram -cells $::kit(sram) -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# taps from the core ring: five points per rail on the southmost and the northmost straps
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set taps [open $::out/reports/taps.txt w]
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box getDX] > [$box getDY]} {
                lappend straps [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    set straps [lsort -real -unique $straps]
    foreach y [list [lindex $straps 0] [lindex $straps end]] {
        for {set tap 0} {$tap < 5} {incr tap} {
            puts $taps [format "%s %.2f %.2f" $net_name [expr {$die_width * (2 * $tap + 1) / 10.0}] $y]
        }
    }
}
close $taps
