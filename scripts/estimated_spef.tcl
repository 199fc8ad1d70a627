# usage (router shell): env LEVEL, LAYOUT, SPEF (written); optional BLOCK_LIB_DIR
# Parasitics estimated from placement, for timing before the layout is routed and extracted.

source scripts/check_views.tcl
require_env {LEVEL LAYOUT SPEF}
if {![file exists $::env(LAYOUT)]} {
    error "missing $::env(LAYOUT)"
}
read_corner_views $::env(LEVEL) slow
read_db $::env(LAYOUT)
source $::kit(rc)
file mkdir [file dirname $::env(SPEF)]
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
    error "no parasitics written to $::env(SPEF)"
}
