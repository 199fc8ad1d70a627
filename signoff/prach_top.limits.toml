kind = "block"
kit = "ihp-sg13g2"
cells = 56000

[limits]
# 2% at 1.25 times the peak workload's power
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 7.84
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk_apb"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["test_clk"]
modes = ["func", "bist", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["shift_clk_top", "shift_clk_b*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.port]]
name = ["fe*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["corr_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["det_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["dl_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[goal]]
figure = "bench_repetition_cycles"
max = 839

# outline fixed at RTL freeze: 3,904 x 1,952 um, twice as wide as tall, from 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7620608
