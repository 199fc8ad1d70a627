proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# lower-left corner in um, snapped to the site and row grid so that rows cut cleanly around it
proc place_macro_at {inst x y orient} {
    set x [expr {round($x / $::kit(site_width)) * $::kit(site_width)}]
    set y [expr {round($y / $::kit(row_height)) * $::kit(row_height)}]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
