set ::level(die) {880 1480}
set ::level(core_margin) 4.0
set ::level(min_layer) Metal2
set ::level(max_layer) Metal5

# Metal4 and Metal5 have a quarter of Metal2's resistance a micron, so the tree runs on them
set ::level(clock_layers) Metal4-Metal5

# Cells of the register tree. At the slow corner a buffer costs 0.13 to 0.17 ns whatever it drives,
# and the library's fanout limit of 8 holds on clocks too, so a tree of buffers alone was 8 deep and
# 1.16 to 1.25 ns long. An inverter stage costs 0.07 to 0.09 ns, and the tree builder pairs them.
set ::level(clock_cells) {sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_8 sg13g2_buf_16}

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
# the only south pins under the lowest bank's corner: untimed in function, or with a whole shift period
set ::level(south_pins_under_bank) {scan_in* scan_out* scan_en test_mode}
# the clock pin, this far east of the lowest bank's keep-out
set ::level(clock_pin_offset) 12.0
set ::level(scan_chains) 16
set ::level(sync_first_stage) {*.meta*}
set ::level(max_row_util) 0.70

# the SRAMs' clock pins, each bank's driven by its own buffer on the clock port, large for the far banks
set ::level(sram_clock_pins) {A_CLK A_BIST_CLK}
set ::level(sram_clock_buffer) sg13g2_buf_16
set ::level(sram_clock_buffer_near) sg13g2_buf_8
set ::level(sram_clock_far) 1000.0
set ::level(north_clock_buffer) sg13g2_buf_16
set ::level(hold_margin) 0.1

# Repair aims 20% inside the constraints' 1.0 ns transition limit, for the estimates' distance to
# sign-off's extraction on long nets. The load margin covers sign-off's 12% more capacitance at the
# slow corner. A wire limit is no help here: the lanes' nets that cross the stacked SRAMs route
# round them through the east column, and its buffers, placed on the straight line, left wires of
# 2.4 mm that missed setup by 1.8 ns. The routed ECO buffers those detours by their extraction.
set ::level(repair_margins) {-slew_margin 20 -cap_margin 20}

# The routed ECO times as sign-off does, so its setup margin is none, and its hold aims 0.02 ns
# past zero, which covers the 10 ps by which its hold differs from sign-off's. Aimed at the full
# 0.1 ns of the repairs before routing, it put 360 more delay cells on the SRAMs' inputs and took
# the hold cells to 2.34% of the cell area.
set ::level(eco_setup_margin) 0.0
set ::level(eco_hold_target) 0.02
set ::level(eco_hold_margin) 0.02
set ::level(eco_rounds) 4
set ::level(slew_repair_aim) 0.8
set ::level(slew_repair_buffer) sg13g2_buf_8
set ::level(tie_tile) 40.0
set ::level(scan_enable_buffer) sg13g2_buf_4

# the clock trees' leaves are built to 84 ps of transition at slow, the libraries' own pace, well
# inside the constraints' clock-path limit
set ::level(clock_slew_aim) 0.084

# Leaves are then sized down to their load. A buf_8 takes four times a buf_2's energy a cycle, and
# eight clock pins with their wire need a buf_4 at most for this transition at slow.
set ::level(clock_leaf_aim) 0.15
set ::level(clock_leaf_drives) {2 4 8 16}
set ::level(eco_modes) {func bist shift capture}
set ::level(scene_stages) {eco recover}

# power recovery on the routed database aims to keep the margin in every scene, and is taken back
# where the routed result falls under the floor
set ::level(recover_setup_margin) 0.05
set ::level(recover_setup_floor) 0.02
set ::level(recover_percent) 100

# routing
set ::level(antenna_cell) sg13g2_antennanp
set ::level(antenna_margin) 30
set ::level(filler_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# spare cells: one cluster of this mix in every tile of the grid that holds a register, each
# register within spare_distance (x plus y) of a cluster's centre
set ::level(spare_mix) {
    sg13g2_inv_1 2   sg13g2_nand2_1 2   sg13g2_nor2_1 2   sg13g2_a21oi_1 1   sg13g2_a22oi_1 1
    sg13g2_mux2_1 1   sg13g2_buf_2 1   sg13g2_buf_8 1   sg13g2_tiehi 1
    sg13g2_sdfrbpq_1 2   sg13g2_sdfrbpq_2 1
}
set ::level(spare_pitch) 250.0
set ::level(spare_distance) 300.0
set ::level(spare_fanout) 8
