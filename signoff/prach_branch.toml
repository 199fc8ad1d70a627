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
