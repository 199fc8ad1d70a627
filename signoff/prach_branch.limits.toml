kind = "block"
kit = "ihp-sg13g2"
cells = 42000

[limits]
# 2% at 1.25 times the peak workload's power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 7.84
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["shift_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[goal]]
figure = "bench_repetition_cycles"
max = 839
