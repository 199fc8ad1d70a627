set ::level(die) {880 1480}
set ::level(core_margin) 4.0
set ::level(min_layer) Metal2
set ::level(max_layer) Metal5

# keep-out around each SRAM; rows stop this far from its outline
set ::level(sram_halo) 6.0

# input buffer, below the branch link pins
set ::level(north_band) 50.0

# units held in placement regions for the first placements, named by the pattern's bracket
set ::level(unit_pattern) {^(g_lane\\?\[[0-9]+\\?\]|u_phasor)\.}
set ::level(phasor_unit) u_phasor
set ::level(phasor_width) 200.0

set ::level(north_ports) {fe_*}
set ::level(south_region) 110.0
set ::level(scan_chains) 16
set ::level(sync_first_stage) {*.meta*}
set ::level(max_row_util) 0.70

# the SRAMs' clock pins lead the registers' mean clock arrival by this much at slow
set ::level(sram_clock_pins) {A_CLK A_BIST_CLK}
set ::level(sram_clock_lead) 0.7
set ::level(hold_margin) 0.1
