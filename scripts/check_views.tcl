source flow/lib/views.tcl

# the kit's views and the partition's, one set a corner
proc read_corner_views {level corners} {
    define_corners {*}$corners
    set block_dir [expr {[info exists ::env(BLOCK_LIB_DIR)] ? $::env(BLOCK_LIB_DIR) : "build/prach_branch"}]
    foreach corner $corners {
        foreach lib $::kit($corner) {
            read_liberty -corner $corner $lib
        }
        if {$level eq "prach_top"} {
            set lib $block_dir/prach_branch_$corner.lib
            if {![file exists $lib]} {
                error "missing the partition's view $lib"
            }
            read_liberty -corner $corner $lib
        }
    }
}

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
}
