# usage (openroad): env LEVEL, DEF, SPEF
# The layout's wires extracted as sign-off extracts them: the kit's rules and via resistances.

source flow/lib/kit.tcl
set ::level(blocks) {}
source flow/$::env(LEVEL)/setup.tcl

read_kit_lef
read_def $::env(DEF)

set_via_resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::kit(rcx)
write_spef $::env(SPEF)
