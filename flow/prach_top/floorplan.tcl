set block [ord::get_db_block]
lassign $::level(die) die_width die_height
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($::level(core_margin) / $site_width) * $site_width}]
set margin_y [expr {ceil($::level(core_margin) / $row_height) * $row_height}]
set core_top [expr {$margin_y + floor(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
initialize_floorplan -site $::kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] $core_top]
make_kit_tracks

# partitions: one row under the port buffer strip, u_branch0 at the west, on a pitch of whole sites
# so that every channel is the same and no wider than the limit
set partitions [instances_of prach_branch]
lassign [macro_size [lindex $partitions 0]] block_width block_height
set pitch [expr {floor(($block_width + $::level(channel)) / $site_width) * $site_width}]
set row_width [expr {3 * $pitch + $block_width}]
set block_west [expr {round(($die_width - $row_width) / 2.0 / $site_width) * $site_width}]
set strip_south [expr {$core_top - $::level(port_strip_rows) * $row_height}]
set block_south [expr {floor(($strip_south - $::level(port_strip_gap) - $block_height) / $row_height) * $row_height}]
set x $block_west
foreach partition $partitions {
    place_macro_at $partition $x $block_south R0
    set x [expr {$x + $pitch}]
}

# the partition's south pins, whose middle each gap in the SRAM row is centred under
set master [[lindex $partitions 0] getMaster]
set pin_x {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box yMin] == 0} {
                lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            }
        }
    }
}
set pin_middle [ord::dbu_to_microns [expr {round([tcl::mathop::+ {*}$pin_x] / [llength $pin_x])}]]

# SRAMs: one row under the partitions, R0 so that the pins face the band; bank h sits west of
# the gap under partition h
set banks [instances_of $::kit(sram)]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set gap [expr {$pitch - $bank_width}]
set bank_south [expr {floor(($block_south - $::level(sram_partition_gap) - $bank_height) / $row_height) * $row_height}]
set gaps {}
foreach bank $banks partition $partitions {
    set partition_x [ord::dbu_to_microns [lindex [$partition getLocation] 0]]
    set gap_west [expr {$partition_x + $pin_middle - $gap / 2.0}]
    place_macro_at $bank [expr {$gap_west - $bank_width}] $bank_south R0
    lappend gaps [list $gap_west [expr {$gap_west + $gap}]]
}
set halo $::level(sram_halo)
cut_rows -halo_width_x $halo -halo_width_y $halo

# no rows beside the partitions: the channels and the side columns carry only the TopMetal1
# straps, and cells there were the top's worst congestion. The strip's rows above them stay.
set cut 0
foreach row [$block getRows] {
    set row_south [ord::dbu_to_microns [[$row getBBox] yMin]]
    if {$row_south >= $block_south - $::level(block_halo) && $row_south < $strip_south - 0.01} {
        odb::dbRow_destroy $row
        incr cut
    }
}
puts "rows removed beside the partitions: $cut"

# The strip's rows run the whole core width. The partitions' halo cut them above each partition,
# which is where the branch links' buffers belong, so they are laid again.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set strip_rows {}
foreach row [$block getRows] {
    set row_south [ord::dbu_to_microns [[$row getBBox] yMin]]
    if {$row_south >= $strip_south - 0.01} {
        dict set strip_rows [[$row getBBox] yMin] [$row getOrient]
        odb::dbRow_destroy $row
    }
}
set sites [expr {[$core dx] / [$site getWidth]}]
dict for {y orient} $strip_rows {
    odb::dbRow_create $block "port_strip_$y" $site [$core xMin] $y $orient HORIZONTAL $sites [$site getWidth]
}
puts "port buffer strip: [dict size $strip_rows] rows of $sites sites"

# The global placer spread the band's logic into the empty strip, 1.7 mm from its own nets. A soft
# blockage keeps it out, while the branch links' buffers and their repairs are still legalized there.
set strip_blockage [odb::dbBlockage_create $block [$core xMin] [ord::microns_to_dbu $strip_south] [$core xMax] [$core yMax]]
$strip_blockage setSoft

# no rows in the gaps of the SRAM row either: each gap carries a partition's 274 south pins down
# to the band, and cells there took the vertical tracks those wires need
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_south [ord::dbu_to_microns [$box yMin]]
    set row_west [ord::dbu_to_microns [$box xMin]]
    set row_east [ord::dbu_to_microns [$box xMax]]
    if {$row_south < $bank_south - $halo || $row_south >= $strip_south - 0.01} {
        continue
    }
    foreach span $gaps {
        lassign $span gap_west gap_east
        if {$row_west < $gap_east && $row_east > $gap_west} {
            odb::dbRow_destroy $row
            incr cut
            break
        }
    }
}
puts "rows removed in the SRAM row's gaps: $cut"

# pins by edge
set band_top [expr {$bank_south - $halo}]
set middle [expr {$die_width / 2.0}]
proc edge_pins {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}
foreach partition $partitions branch {0 1 2 3} {
    set box [$partition getBBox]
    set west [ord::dbu_to_microns [$box xMin]]
    set east [ord::dbu_to_microns [$box xMax]]
    set_io_pin_constraint -pin_names [edge_pins fe${branch}_*] -region top:$west-$east
}
foreach branch {0 1 2 3} span $gaps {
    lassign $span gap_west gap_east
    set_io_pin_constraint -pin_names [edge_pins corr_out${branch}_*] -region bottom:[expr {$gap_east - 300}]-[expr {$gap_east}]
}
lassign [lindex $gaps 1] gap_west gap_east
set_io_pin_constraint -pin_names [edge_pins {clk_core rst_core_n}] -region bottom:[expr {$gap_east + 5}]-[expr {$gap_east + 35}]
set_io_pin_constraint -pin_names [edge_pins corr_in_*] -region bottom:[expr {$gap_east + 40}]-[expr {$gap_east + 640}]
set feed_south [expr {$band_top - 100}]
set feed_north [expr {$band_top + 300}]
set_io_pin_constraint -pin_names [edge_pins dl_in_*] -region left:$feed_south-$feed_north
set_io_pin_constraint -pin_names [edge_pins {apb_* jtag_* test_* scan_*}] -region left:20-[expr {$feed_south - 5}]
set_io_pin_constraint -pin_names [edge_pins dl_out_*] -region right:$feed_south-$feed_north
set_io_pin_constraint -pin_names [edge_pins det_*] -region right:20-[expr {$feed_south - 5}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

# each branch link's port stands straight above its pin on the partition, on the same layer
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach partition $partitions branch {0 1 2 3} {
    set partition_x [lindex [$partition getLocation] 0]
    foreach iterm [$partition getITerms] {
        set pin [[$iterm getMTerm] getName]
        set port fe${branch}_[string range $pin 3 end]
        if {![string match fe_* $pin] || [$block findBTerm $port] eq "NULL"} {
            continue
        }
        set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set x [ord::dbu_to_microns [expr {$partition_x + ([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name $port -layer [[$box getTechLayer] getName] -location [list $x $die_top] -force_to_die_boundary
    }
}

# scan flops go in before the grid; the tap and the shift clock generator stay plain flops
puts "scan flops swapped: [swap_scan_flops scan_en $::level(unscanned)]"
puts "clock gates moved onto scan_en: [gate_test_enables scan_en]"

# Placement regions hold registers next to their pins or macros. Other cells may not enter a
# region, and a flat netlist names only the registers of a unit, so a region around a whole unit
# split it from its own logic and every wire between them crossed the region's edge. Only the
# banks' read data registers, the correlation outputs and the feedthrough stages get one.
proc region_for {name boxes patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "region $name: $members instances in $boxes"
}

set south $margin_y
set east_edge [expr {$die_width - $margin_x}]

# each region's height holds its cells at about 60% of its rows
proc region_height {patterns width} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            set master [$inst getMaster]
            if {[string match $pattern [$inst getName]] && ![$master isBlock]} {
                set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
                break
            }
        }
    }
    return [expr {ceil($area / 0.6 / $width / 3.78) * 3.78}]
}

foreach hypothesis {0 1 2 3} bank $banks {
    set box [$bank getBBox]
    set bank_west [ord::dbu_to_microns [$box xMin]]
    set bank_east [ord::dbu_to_microns [$box xMax]]
    set patterns [list "g_hypothesis*$hypothesis*.u_accumulator.read_data*"]
    set accumulator_south($hypothesis) [expr {$band_top - [region_height $patterns [expr {$bank_east - $bank_west}]]}]
    region_for bank_read$hypothesis [list [list $bank_west $accumulator_south($hypothesis) $bank_east $band_top]] $patterns
}

# Each partition's correlation outputs fill the band below its gap, and its port registers stand
# west of them, under the bank beside the gap, so that both are within 200 um of the south pins.
set spine_top $band_top
foreach branch {0 1 2 3} span $gaps {
    lassign $span gap_west gap_east
    set patterns [list u_correlation_output$branch.*]
    set height [region_height $patterns [expr {$gap_east - $gap_west}]]
    region_for correlation_output$branch [list [list $gap_west [expr {$band_top - $height}] $gap_east $band_top]] $patterns
    set spine_top [expr {min($spine_top, $band_top - $height - 5)}]
    set patterns [list "g_port*$branch*.u_port_register.*"]
    set registers_top [expr {$accumulator_south($branch) - 5}]
    set height [region_height $patterns $::level(port_register_width)]
    region_for port_registers$branch [list [list [expr {$gap_west - $::level(port_register_width)}] \
        [expr {$registers_top - $height}] $gap_west $registers_top]] $patterns
    set spine_top [expr {min($spine_top, $registers_top - $height - 5)}]
}
region_for feedthrough_mid [list [list [expr {$middle - 250}] [expr {$spine_top - 40}] [expr {$middle + 250}] $spine_top]] \
    {u_downlink_feedthrough.mid_*}
# The shift clock generator stands beside the clock muxes at the clock pin, so that its divided
# clocks reach the muxes over a few microns; from the west end they took up to 4 ns of repair
# buffers. The BIST controller and the configuration shadow stand half way between the first and
# the last partition's port registers, which they load. The idle flag that enables the load
# joins the shadow: placed freely it stood 900 um to the west, and the load's enables in
# u_branch3's port registers missed setup by 0.38 ns.
set clock_pin [[$block findBTerm clk_core] getBBox]
set clock_x [ord::dbu_to_microns [$clock_pin xMin]]
set patterns {u_test_clock_generator.*}
set height [region_height $patterns 120.0]
region_for shift_clocks [list [list [expr {$clock_x - 80}] $south [expr {$clock_x + 40}] [expr {$south + $height}]]] $patterns
set broadcast [expr {([lindex $gaps 0 0] + [lindex $gaps 0 1] + [lindex $gaps end 0] + [lindex $gaps end 1]) / 4.0}]
set patterns {u_mbist_controller.*}
set height [region_height $patterns 200.0]
region_for bist_controller [list [list [expr {$broadcast - 100}] [expr {$spine_top - 45 - $height}] [expr {$broadcast + 100}] [expr {$spine_top - 45}]]] $patterns
set patterns {u_config_shadow.* u_datapath_activity.*}
set height [region_height $patterns 300.0]
region_for configuration [list [list [expr {$broadcast - 400}] [expr {$spine_top - 45 - $height}] [expr {$broadcast - 100}] [expr {$spine_top - 45}]]] $patterns

# The APB registers and the TAP stand at the west end below the feedthrough, beside their pins.
# Placed freely they spread 2 mm east, and in capture an APB input has only the 5 ns between the
# tester's drive and the top's edge. The width holds their cells at 60% of the rows, and a column
# along the edge stays outside for the port buffers of the west pins.
set patterns {u_apb_registers.* u_jtag_tap.*}
set west_top [expr {$feed_south - 5}]
set west_x [expr {$margin_x + 30}]
set width [region_height $patterns [expr {$west_top - $south}]]
region_for west_end [list [list $west_x $south [expr {$west_x + $width}] $west_top]] $patterns

# the outer stages fill the SRAM row's ends, beside their pins
set row_west [expr {[ord::dbu_to_microns [[[lindex $banks 0] getBBox] xMin]] - $halo}]
set row_east [lindex $gaps end 1]
region_for feedthrough_west [list [list $margin_x $feed_south $row_west $feed_north]] \
    {u_downlink_feedthrough.west_*}
region_for feedthrough_east [list [list $row_east $feed_south $east_edge $feed_north]] \
    {u_downlink_feedthrough.out_*}
puts [format "die %.2f x %.2f, partitions from x %.2f on a pitch of %.2f (channel %.2f) at y %.2f, SRAM row at y %.2f, gap %.2f, strip from y %.2f" \
    $die_width $die_height $block_west $pitch [expr {$pitch - $block_width}] $block_south $bank_south $gap $strip_south]
