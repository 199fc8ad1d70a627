set ::level(blocks) prach_branch

# outline at RTL freeze: the synthesized top (494,600 um2 of cells, 581,500 um2 once the flops
# take scan) fills 63% of the rows of the band and the SRAM row, twice as wide as tall; no rows
# lie beside the partitions
set ::level(die) {3904 1952}
set ::level(core_margin) 10.0
set ::level(min_layer) Metal2
set ::level(max_layer) TopMetal1

# partitions along the north edge, under two rows for the branch links' port buffers and one
# row's gap; the floorplan check holds their north edges within north_margin of the die's
set ::level(port_strip_rows) 2
set ::level(port_strip_gap) 0.0
set ::level(north_margin) 23.0
set ::level(channel) 40.0
set ::level(block_halo) 10.0

# SRAM row below the partitions, pins facing south. The SRAMs' north edges have no pins, and the
# partitions' south pins lie over the gaps, so the row stands close under the partitions.
set ::level(sram_halo) 10.0
set ::level(sram_partition_gap) 2.0

# each partition's port registers, in a region of this width beside its correlation outputs
set ::level(port_register_width) 200.0
set ::level(port_registers) 91

set ::level(scan_chains) 16
set ::level(sync_first_stage) {*.meta*}
# The scan outputs are timed against the core clock in function, so a chain ends on a core
# register: an APB, TAP or shift clock register there would be a crossing at the port.
set ::level(scan_tail_exclude) {u_apb_* u_jtag_tap.* u_test_clock_generator.*}
set ::level(unscanned) {u_jtag_tap.* u_test_clock_generator.*}
set ::level(target_util) 0.63
set ::level(max_row_util) 0.80

# the SRAMs' clock pins lead the registers' mean clock arrival by this much at slow; the branch
# buffer and its wire take about sram_branch_delay of it
set ::level(sram_clock_pins) {A_CLK A_BIST_CLK}
set ::level(sram_clock_lead) 0.7
set ::level(sram_branch_delay) 0.25
set ::level(hold_margin) 0.1
# Setup is repaired at global route with this much in hand, for the distance to sign-off's
# extraction on long nets. At 0.5 ns the repair took a miss of 0.3 ns for one beyond its reach
# (over 8% of the period from its aim) and made no change; the routed ECO takes the rest.
set ::level(setup_margin) 0.25
set ::level(max_wire_length) 400
# Global route and the routed repair aim at the constraints' transition limit itself. Aimed 20%
# inside it, they took 2,000 more buffers than release 1.1's and doubled the overflow in the band's
# middle, where the configuration broadcast crosses; the routed repair buffers by the extraction
# what still breaks the limit.
set ::level(repair_margins) {-cap_margin 20}

# The routed ECO times sign-off's parasitics, but its timer takes each gate's own input slew where
# sign-off's takes the worst of the gate's inputs: on the configuration load into u_branch3's
# port registers the stage read +0.013 ns and sign-off -0.077 ns. The rounds aim 0.1 ns past
# zero for setup, and end once setup and hold reach their targets or a round gains nothing.
# Hold is repaired only where it is under 0.02 ns, which covers the stage's worst hold reading
# about 7 ps above sign-off's. The repair brings every endpoint under its margin up to it in all
# eight scenes, so the 0.1 ns of the repairs before routing would pad every path under 0.1 ns
# wherever a few miss.
set ::level(eco_setup_margin) 0.1
set ::level(eco_hold_target) 0.0
set ::level(eco_hold_margin) 0.02
set ::level(eco_output_margin) 0.5
set ::level(eco_rounds) 6
set ::level(slew_repair_aim) 0.8
set ::level(slew_repair_buffer) sg13g2_buf_8
set ::level(tie_tile) 40.0
set ::level(scan_enable_buffer) sg13g2_buf_4
# held by case analysis in every mode, so the routed repair sizes its tree by length
set ::level(constant_ports) {test_mode}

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
set ::level(recover_setup_margin) 0.10
set ::level(recover_setup_floor) 0.02
set ::level(recover_percent) 100

# routing
set ::level(route_adjustment) {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set ::level(antenna_cell) sg13g2_antennanp
set ::level(filler_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ports whose buffers stand in the strip straight above the partition's pin
set ::level(strip_ports) {fe[0-3]_*}

# a tree delayed at its root stops within root_balance of its target; hold margin of the scan data pins
set ::level(root_balance) 0.05
set ::level(clock_delay_cell) sg13g2_dlygate4sd3_1
set ::level(clock_buffer_cell) sg13g2_buf_8
set ::level(clock_root_cell) sg13g2_buf_16
set ::level(delay_step) 0.3
# Cells ahead of a partition's clock buffer, each used while the gap exceeds the first figure. None:
# delay cells balanced the slow corner and left the partitions 0.14 ns late at the fast one, where
# the branch links' hold has no other margin, so plain buffers, which scale like the tree, are used.
set ::level(partition_delay_cells) {}
set ::level(shift_hold_margin) 0.05

# floorplan targets held by the project's check
set ::level(min_sram_gap) 100.0
set ::level(pin_edges) {
    north {fe[0-3]_*}
    south {corr_* clk_core rst_core_n}
    west {dl_in_* apb_* jtag_* test_* scan_*}
    east {dl_out_* det_*}
}

# spare cells: one cluster of this mix in every tile of the grid that holds a register, each
# register within spare_distance (x plus y) of a cluster's centre
set ::level(spare_mix) {
    sg13g2_inv_1 2   sg13g2_nand2_1 2   sg13g2_nor2_1 2   sg13g2_a21oi_1 1   sg13g2_a22oi_1 1
    sg13g2_mux2_1 1   sg13g2_buf_2 1   sg13g2_buf_8 1   sg13g2_tiehi 1
    sg13g2_sdfrbpq_1 2   sg13g2_sdfrbpq_2 1   sg13g2_dfrbpq_1 1   sg13g2_dfrbpq_2 1
}
set ::level(spare_pitch) 250.0
set ::level(spare_distance) 300.0
set ::level(spare_fanout) 8
