include = "signoff/prach_top.limits.toml"
design = "design.json"

[files]
synth = "build/prach_top/synth.v"
def = "build/prach_top/final.def"
gds = "build/prach_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "prach_branch"
lef = "build/prach_branch/prach_branch.lef"
gds = "build/prach_branch/final.gds"
lib = { slow = "build/prach_branch/prach_branch_slow.lib", typical = "build/prach_branch/prach_branch_typ.lib", fast = "build/prach_branch/prach_branch_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/prach_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/prach_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prach_top/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by placement"

[timing]
max_fanout = 8

[[timing.port]]
name = ["jtag_tms", "jtag_tdi"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["jtag_tdo"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["test_phase"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10
