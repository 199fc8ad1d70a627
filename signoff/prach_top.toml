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
lib = { slow = "build/prach_branch/prach_branch_slow.lib", fast = "build/prach_branch/prach_branch_fast.lib" }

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
