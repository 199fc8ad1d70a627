include = "signoff/prach_branch.limits.toml"
design = "designs/prach_branch.json"

[files]
synth = "build/prach_branch/synth.v"
def = "build/prach_branch/final.def"
gds = "build/prach_branch/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/prach_branch/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/prach_branch/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_branch/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prach_branch/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by placement"

[timing]
max_fanout = 8

# budgets in function, derived from the top's
[[timing.port]]
name = ["fe_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["corr_*", "sts_*", "bist_fail*"]
modes = ["func", "bist"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["bist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# budgets in shift and capture, from the 5 ns stagger of the groups
[[timing.port]]
name = ["fe_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["corr_*", "sts_*", "bist_fail*"]
modes = ["shift", "capture"]
output_ns = [0.0, 23.0]

[[timing.port]]
name = ["cfg_*", "bist_*"]
modes = ["shift", "capture"]
input_ns = [20.0, 37.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [5.0, 28.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10
