include = "signoff/prach_branch.limits.toml"
design = "designs/prach_branch.json"

[files]
synth = "build/prach_branch/synth.v"
def = "build/prach_branch/final.def"
gds = "build/prach_branch/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/kit_sram.sv"


[power]
workload = "+test=workload +seed=1"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# the crossings of the top's TopMetal2 straps over this partition's TopMetal1 pins, which every copy
# shares, as scripts/ir_sources.tcl writes them from the routed top (checks.mk, prach_branch.sources.toml)
sources.VDD = [
    ["TopMetal1", 141.320, 1038.520], ["TopMetal1", 141.320, 1088.520], ["TopMetal1", 141.320, 1138.520], ["TopMetal1", 141.320, 1188.520],
    ["TopMetal1", 141.320, 1238.520], ["TopMetal1", 141.320, 1288.520], ["TopMetal1", 141.320, 1338.520], ["TopMetal1", 141.320, 138.520],
    ["TopMetal1", 141.320, 1388.520], ["TopMetal1", 141.320, 1438.520], ["TopMetal1", 141.320, 188.520], ["TopMetal1", 141.320, 238.520],
    ["TopMetal1", 141.320, 288.520], ["TopMetal1", 141.320, 338.520], ["TopMetal1", 141.320, 38.520], ["TopMetal1", 141.320, 388.520],
    ["TopMetal1", 141.320, 438.520], ["TopMetal1", 141.320, 488.520], ["TopMetal1", 141.320, 538.520], ["TopMetal1", 141.320, 588.520],
    ["TopMetal1", 141.320, 638.520], ["TopMetal1", 141.320, 688.520], ["TopMetal1", 141.320, 738.520], ["TopMetal1", 141.320, 788.520],
    ["TopMetal1", 141.320, 838.520], ["TopMetal1", 141.320, 88.520], ["TopMetal1", 141.320, 888.520], ["TopMetal1", 141.320, 938.520],
    ["TopMetal1", 141.320, 988.520], ["TopMetal1", 191.320, 1038.520], ["TopMetal1", 191.320, 1088.520], ["TopMetal1", 191.320, 1138.520],
    ["TopMetal1", 191.320, 1188.520], ["TopMetal1", 191.320, 1238.520], ["TopMetal1", 191.320, 1288.520], ["TopMetal1", 191.320, 1338.520],
    ["TopMetal1", 191.320, 138.520], ["TopMetal1", 191.320, 1388.520], ["TopMetal1", 191.320, 1438.520], ["TopMetal1", 191.320, 188.520],
    ["TopMetal1", 191.320, 238.520], ["TopMetal1", 191.320, 288.520], ["TopMetal1", 191.320, 338.520], ["TopMetal1", 191.320, 38.520],
    ["TopMetal1", 191.320, 388.520], ["TopMetal1", 191.320, 438.520], ["TopMetal1", 191.320, 488.520], ["TopMetal1", 191.320, 538.520],
    ["TopMetal1", 191.320, 588.520], ["TopMetal1", 191.320, 638.520], ["TopMetal1", 191.320, 688.520], ["TopMetal1", 191.320, 738.520],
    ["TopMetal1", 191.320, 788.520], ["TopMetal1", 191.320, 838.520], ["TopMetal1", 191.320, 88.520], ["TopMetal1", 191.320, 888.520],
    ["TopMetal1", 191.320, 938.520], ["TopMetal1", 191.320, 988.520], ["TopMetal1", 241.320, 1038.520], ["TopMetal1", 241.320, 1088.520],
    ["TopMetal1", 241.320, 1138.520], ["TopMetal1", 241.320, 1188.520], ["TopMetal1", 241.320, 1238.520], ["TopMetal1", 241.320, 1288.520],
    ["TopMetal1", 241.320, 1338.520], ["TopMetal1", 241.320, 138.520], ["TopMetal1", 241.320, 1388.520], ["TopMetal1", 241.320, 1438.520],
    ["TopMetal1", 241.320, 188.520], ["TopMetal1", 241.320, 238.520], ["TopMetal1", 241.320, 288.520], ["TopMetal1", 241.320, 338.520],
    ["TopMetal1", 241.320, 38.520], ["TopMetal1", 241.320, 388.520], ["TopMetal1", 241.320, 438.520], ["TopMetal1", 241.320, 488.520],
    ["TopMetal1", 241.320, 538.520], ["TopMetal1", 241.320, 588.520], ["TopMetal1", 241.320, 638.520], ["TopMetal1", 241.320, 688.520],
    ["TopMetal1", 241.320, 738.520], ["TopMetal1", 241.320, 788.520], ["TopMetal1", 241.320, 838.520], ["TopMetal1", 241.320, 88.520],
    ["TopMetal1", 241.320, 888.520], ["TopMetal1", 241.320, 938.520], ["TopMetal1", 241.320, 988.520], ["TopMetal1", 291.320, 1038.520],
    ["TopMetal1", 291.320, 1088.520], ["TopMetal1", 291.320, 1138.520], ["TopMetal1", 291.320, 1188.520], ["TopMetal1", 291.320, 1238.520],
    ["TopMetal1", 291.320, 1288.520], ["TopMetal1", 291.320, 1338.520], ["TopMetal1", 291.320, 138.520], ["TopMetal1", 291.320, 1388.520],
    ["TopMetal1", 291.320, 1438.520], ["TopMetal1", 291.320, 188.520], ["TopMetal1", 291.320, 238.520], ["TopMetal1", 291.320, 288.520],
    ["TopMetal1", 291.320, 338.520], ["TopMetal1", 291.320, 38.520], ["TopMetal1", 291.320, 388.520], ["TopMetal1", 291.320, 438.520],
    ["TopMetal1", 291.320, 488.520], ["TopMetal1", 291.320, 538.520], ["TopMetal1", 291.320, 588.520], ["TopMetal1", 291.320, 638.520],
    ["TopMetal1", 291.320, 688.520], ["TopMetal1", 291.320, 738.520], ["TopMetal1", 291.320, 788.520], ["TopMetal1", 291.320, 838.520],
    ["TopMetal1", 291.320, 88.520], ["TopMetal1", 291.320, 888.520], ["TopMetal1", 291.320, 938.520], ["TopMetal1", 291.320, 988.520],
    ["TopMetal1", 341.320, 1038.520], ["TopMetal1", 341.320, 1088.520], ["TopMetal1", 341.320, 1138.520], ["TopMetal1", 341.320, 1188.520],
    ["TopMetal1", 341.320, 1238.520], ["TopMetal1", 341.320, 1288.520], ["TopMetal1", 341.320, 1338.520], ["TopMetal1", 341.320, 138.520],
    ["TopMetal1", 341.320, 1388.520], ["TopMetal1", 341.320, 1438.520], ["TopMetal1", 341.320, 188.520], ["TopMetal1", 341.320, 238.520],
    ["TopMetal1", 341.320, 288.520], ["TopMetal1", 341.320, 338.520], ["TopMetal1", 341.320, 38.520], ["TopMetal1", 341.320, 388.520],
    ["TopMetal1", 341.320, 438.520], ["TopMetal1", 341.320, 488.520], ["TopMetal1", 341.320, 538.520], ["TopMetal1", 341.320, 588.520],
    ["TopMetal1", 341.320, 638.520], ["TopMetal1", 341.320, 688.520], ["TopMetal1", 341.320, 738.520], ["TopMetal1", 341.320, 788.520],
    ["TopMetal1", 341.320, 838.520], ["TopMetal1", 341.320, 88.520], ["TopMetal1", 341.320, 888.520], ["TopMetal1", 341.320, 938.520],
    ["TopMetal1", 341.320, 988.520], ["TopMetal1", 391.320, 1038.520], ["TopMetal1", 391.320, 1088.520], ["TopMetal1", 391.320, 1138.520],
    ["TopMetal1", 391.320, 1188.520], ["TopMetal1", 391.320, 1238.520], ["TopMetal1", 391.320, 1288.520], ["TopMetal1", 391.320, 1338.520],
    ["TopMetal1", 391.320, 138.520], ["TopMetal1", 391.320, 1388.520], ["TopMetal1", 391.320, 1438.520], ["TopMetal1", 391.320, 188.520],
    ["TopMetal1", 391.320, 238.520], ["TopMetal1", 391.320, 288.520], ["TopMetal1", 391.320, 338.520], ["TopMetal1", 391.320, 38.520],
    ["TopMetal1", 391.320, 388.520], ["TopMetal1", 391.320, 438.520], ["TopMetal1", 391.320, 488.520], ["TopMetal1", 391.320, 538.520],
    ["TopMetal1", 391.320, 588.520], ["TopMetal1", 391.320, 638.520], ["TopMetal1", 391.320, 688.520], ["TopMetal1", 391.320, 738.520],
    ["TopMetal1", 391.320, 788.520], ["TopMetal1", 391.320, 838.520], ["TopMetal1", 391.320, 88.520], ["TopMetal1", 391.320, 888.520],
    ["TopMetal1", 391.320, 938.520], ["TopMetal1", 391.320, 988.520], ["TopMetal1", 41.320, 1038.520], ["TopMetal1", 41.320, 1088.520],
    ["TopMetal1", 41.320, 1138.520], ["TopMetal1", 41.320, 1188.520], ["TopMetal1", 41.320, 1238.520], ["TopMetal1", 41.320, 1288.520],
    ["TopMetal1", 41.320, 1338.520], ["TopMetal1", 41.320, 138.520], ["TopMetal1", 41.320, 1388.520], ["TopMetal1", 41.320, 1438.520],
    ["TopMetal1", 41.320, 188.520], ["TopMetal1", 41.320, 238.520], ["TopMetal1", 41.320, 288.520], ["TopMetal1", 41.320, 338.520],
    ["TopMetal1", 41.320, 38.520], ["TopMetal1", 41.320, 388.520], ["TopMetal1", 41.320, 438.520], ["TopMetal1", 41.320, 488.520],
    ["TopMetal1", 41.320, 538.520], ["TopMetal1", 41.320, 588.520], ["TopMetal1", 41.320, 638.520], ["TopMetal1", 41.320, 688.520],
    ["TopMetal1", 41.320, 738.520], ["TopMetal1", 41.320, 788.520], ["TopMetal1", 41.320, 838.520], ["TopMetal1", 41.320, 88.520],
    ["TopMetal1", 41.320, 888.520], ["TopMetal1", 41.320, 938.520], ["TopMetal1", 41.320, 988.520], ["TopMetal1", 441.320, 1038.520],
    ["TopMetal1", 441.320, 1088.520], ["TopMetal1", 441.320, 1138.520], ["TopMetal1", 441.320, 1188.520], ["TopMetal1", 441.320, 1238.520],
    ["TopMetal1", 441.320, 1288.520], ["TopMetal1", 441.320, 1338.520], ["TopMetal1", 441.320, 138.520], ["TopMetal1", 441.320, 1388.520],
    ["TopMetal1", 441.320, 1438.520], ["TopMetal1", 441.320, 188.520], ["TopMetal1", 441.320, 238.520], ["TopMetal1", 441.320, 288.520],
    ["TopMetal1", 441.320, 338.520], ["TopMetal1", 441.320, 38.520], ["TopMetal1", 441.320, 388.520], ["TopMetal1", 441.320, 438.520],
    ["TopMetal1", 441.320, 488.520], ["TopMetal1", 441.320, 538.520], ["TopMetal1", 441.320, 588.520], ["TopMetal1", 441.320, 638.520],
    ["TopMetal1", 441.320, 688.520], ["TopMetal1", 441.320, 738.520], ["TopMetal1", 441.320, 788.520], ["TopMetal1", 441.320, 838.520],
    ["TopMetal1", 441.320, 88.520], ["TopMetal1", 441.320, 888.520], ["TopMetal1", 441.320, 938.520], ["TopMetal1", 441.320, 988.520],
    ["TopMetal1", 491.320, 1038.520], ["TopMetal1", 491.320, 1088.520], ["TopMetal1", 491.320, 1138.520], ["TopMetal1", 491.320, 1188.520],
    ["TopMetal1", 491.320, 1238.520], ["TopMetal1", 491.320, 1288.520], ["TopMetal1", 491.320, 1338.520], ["TopMetal1", 491.320, 138.520],
    ["TopMetal1", 491.320, 1388.520], ["TopMetal1", 491.320, 1438.520], ["TopMetal1", 491.320, 188.520], ["TopMetal1", 491.320, 238.520],
    ["TopMetal1", 491.320, 288.520], ["TopMetal1", 491.320, 338.520], ["TopMetal1", 491.320, 38.520], ["TopMetal1", 491.320, 388.520],
    ["TopMetal1", 491.320, 438.520], ["TopMetal1", 491.320, 488.520], ["TopMetal1", 491.320, 538.520], ["TopMetal1", 491.320, 588.520],
    ["TopMetal1", 491.320, 638.520], ["TopMetal1", 491.320, 688.520], ["TopMetal1", 491.320, 738.520], ["TopMetal1", 491.320, 788.520],
    ["TopMetal1", 491.320, 838.520], ["TopMetal1", 491.320, 88.520], ["TopMetal1", 491.320, 888.520], ["TopMetal1", 491.320, 938.520],
    ["TopMetal1", 491.320, 988.520], ["TopMetal1", 541.320, 1038.520], ["TopMetal1", 541.320, 1088.520], ["TopMetal1", 541.320, 1138.520],
    ["TopMetal1", 541.320, 1188.520], ["TopMetal1", 541.320, 1238.520], ["TopMetal1", 541.320, 1288.520], ["TopMetal1", 541.320, 1338.520],
    ["TopMetal1", 541.320, 138.520], ["TopMetal1", 541.320, 1388.520], ["TopMetal1", 541.320, 1438.520], ["TopMetal1", 541.320, 188.520],
    ["TopMetal1", 541.320, 238.520], ["TopMetal1", 541.320, 288.520], ["TopMetal1", 541.320, 338.520], ["TopMetal1", 541.320, 38.520],
    ["TopMetal1", 541.320, 388.520], ["TopMetal1", 541.320, 438.520], ["TopMetal1", 541.320, 488.520], ["TopMetal1", 541.320, 538.520],
    ["TopMetal1", 541.320, 588.520], ["TopMetal1", 541.320, 638.520], ["TopMetal1", 541.320, 688.520], ["TopMetal1", 541.320, 738.520],
    ["TopMetal1", 541.320, 788.520], ["TopMetal1", 541.320, 838.520], ["TopMetal1", 541.320, 88.520], ["TopMetal1", 541.320, 888.520],
    ["TopMetal1", 541.320, 938.520], ["TopMetal1", 541.320, 988.520], ["TopMetal1", 591.320, 1038.520], ["TopMetal1", 591.320, 1088.520],
    ["TopMetal1", 591.320, 1138.520], ["TopMetal1", 591.320, 1188.520], ["TopMetal1", 591.320, 1238.520], ["TopMetal1", 591.320, 1288.520],
    ["TopMetal1", 591.320, 1338.520], ["TopMetal1", 591.320, 138.520], ["TopMetal1", 591.320, 1388.520], ["TopMetal1", 591.320, 1438.520],
    ["TopMetal1", 591.320, 188.520], ["TopMetal1", 591.320, 238.520], ["TopMetal1", 591.320, 288.520], ["TopMetal1", 591.320, 338.520],
    ["TopMetal1", 591.320, 38.520], ["TopMetal1", 591.320, 388.520], ["TopMetal1", 591.320, 438.520], ["TopMetal1", 591.320, 488.520],
    ["TopMetal1", 591.320, 538.520], ["TopMetal1", 591.320, 588.520], ["TopMetal1", 591.320, 638.520], ["TopMetal1", 591.320, 688.520],
    ["TopMetal1", 591.320, 738.520], ["TopMetal1", 591.320, 788.520], ["TopMetal1", 591.320, 838.520], ["TopMetal1", 591.320, 88.520],
    ["TopMetal1", 591.320, 888.520], ["TopMetal1", 591.320, 938.520], ["TopMetal1", 591.320, 988.520], ["TopMetal1", 641.320, 1038.520],
    ["TopMetal1", 641.320, 1088.520], ["TopMetal1", 641.320, 1138.520], ["TopMetal1", 641.320, 1188.520], ["TopMetal1", 641.320, 1238.520],
    ["TopMetal1", 641.320, 1288.520], ["TopMetal1", 641.320, 1338.520], ["TopMetal1", 641.320, 138.520], ["TopMetal1", 641.320, 1388.520],
    ["TopMetal1", 641.320, 1438.520], ["TopMetal1", 641.320, 188.520], ["TopMetal1", 641.320, 238.520], ["TopMetal1", 641.320, 288.520],
    ["TopMetal1", 641.320, 338.520], ["TopMetal1", 641.320, 38.520], ["TopMetal1", 641.320, 388.520], ["TopMetal1", 641.320, 438.520],
    ["TopMetal1", 641.320, 488.520], ["TopMetal1", 641.320, 538.520], ["TopMetal1", 641.320, 588.520], ["TopMetal1", 641.320, 638.520],
    ["TopMetal1", 641.320, 688.520], ["TopMetal1", 641.320, 738.520], ["TopMetal1", 641.320, 788.520], ["TopMetal1", 641.320, 838.520],
    ["TopMetal1", 641.320, 88.520], ["TopMetal1", 641.320, 888.520], ["TopMetal1", 641.320, 938.520], ["TopMetal1", 641.320, 988.520],
    ["TopMetal1", 691.320, 1038.520], ["TopMetal1", 691.320, 1088.520], ["TopMetal1", 691.320, 1138.520], ["TopMetal1", 691.320, 1188.520],
    ["TopMetal1", 691.320, 1238.520], ["TopMetal1", 691.320, 1288.520], ["TopMetal1", 691.320, 1338.520], ["TopMetal1", 691.320, 138.520],
    ["TopMetal1", 691.320, 1388.520], ["TopMetal1", 691.320, 1438.520], ["TopMetal1", 691.320, 188.520], ["TopMetal1", 691.320, 238.520],
    ["TopMetal1", 691.320, 288.520], ["TopMetal1", 691.320, 338.520], ["TopMetal1", 691.320, 38.520], ["TopMetal1", 691.320, 388.520],
    ["TopMetal1", 691.320, 438.520], ["TopMetal1", 691.320, 488.520], ["TopMetal1", 691.320, 538.520], ["TopMetal1", 691.320, 588.520],
    ["TopMetal1", 691.320, 638.520], ["TopMetal1", 691.320, 688.520], ["TopMetal1", 691.320, 738.520], ["TopMetal1", 691.320, 788.520],
    ["TopMetal1", 691.320, 838.520], ["TopMetal1", 691.320, 88.520], ["TopMetal1", 691.320, 888.520], ["TopMetal1", 691.320, 938.520],
    ["TopMetal1", 691.320, 988.520], ["TopMetal1", 741.320, 1038.520], ["TopMetal1", 741.320, 1088.520], ["TopMetal1", 741.320, 1138.520],
    ["TopMetal1", 741.320, 1188.520], ["TopMetal1", 741.320, 1238.520], ["TopMetal1", 741.320, 1288.520], ["TopMetal1", 741.320, 1338.520],
    ["TopMetal1", 741.320, 138.520], ["TopMetal1", 741.320, 1388.520], ["TopMetal1", 741.320, 1438.520], ["TopMetal1", 741.320, 188.520],
    ["TopMetal1", 741.320, 238.520], ["TopMetal1", 741.320, 288.520], ["TopMetal1", 741.320, 338.520], ["TopMetal1", 741.320, 38.520],
    ["TopMetal1", 741.320, 388.520], ["TopMetal1", 741.320, 438.520], ["TopMetal1", 741.320, 488.520], ["TopMetal1", 741.320, 538.520],
    ["TopMetal1", 741.320, 588.520], ["TopMetal1", 741.320, 638.520], ["TopMetal1", 741.320, 688.520], ["TopMetal1", 741.320, 738.520],
    ["TopMetal1", 741.320, 788.520], ["TopMetal1", 741.320, 838.520], ["TopMetal1", 741.320, 88.520], ["TopMetal1", 741.320, 888.520],
    ["TopMetal1", 741.320, 938.520], ["TopMetal1", 741.320, 988.520], ["TopMetal1", 791.320, 1038.520], ["TopMetal1", 791.320, 1088.520],
    ["TopMetal1", 791.320, 1138.520], ["TopMetal1", 791.320, 1188.520], ["TopMetal1", 791.320, 1238.520], ["TopMetal1", 791.320, 1288.520],
    ["TopMetal1", 791.320, 1338.520], ["TopMetal1", 791.320, 138.520], ["TopMetal1", 791.320, 1388.520], ["TopMetal1", 791.320, 1438.520],
    ["TopMetal1", 791.320, 188.520], ["TopMetal1", 791.320, 238.520], ["TopMetal1", 791.320, 288.520], ["TopMetal1", 791.320, 338.520],
    ["TopMetal1", 791.320, 38.520], ["TopMetal1", 791.320, 388.520], ["TopMetal1", 791.320, 438.520], ["TopMetal1", 791.320, 488.520],
    ["TopMetal1", 791.320, 538.520], ["TopMetal1", 791.320, 588.520], ["TopMetal1", 791.320, 638.520], ["TopMetal1", 791.320, 688.520],
    ["TopMetal1", 791.320, 738.520], ["TopMetal1", 791.320, 788.520], ["TopMetal1", 791.320, 838.520], ["TopMetal1", 791.320, 88.520],
    ["TopMetal1", 791.320, 888.520], ["TopMetal1", 791.320, 938.520], ["TopMetal1", 791.320, 988.520], ["TopMetal1", 841.320, 1038.520],
    ["TopMetal1", 841.320, 1088.520], ["TopMetal1", 841.320, 1138.520], ["TopMetal1", 841.320, 1188.520], ["TopMetal1", 841.320, 1238.520],
    ["TopMetal1", 841.320, 1288.520], ["TopMetal1", 841.320, 1338.520], ["TopMetal1", 841.320, 138.520], ["TopMetal1", 841.320, 1388.520],
    ["TopMetal1", 841.320, 1438.520], ["TopMetal1", 841.320, 188.520], ["TopMetal1", 841.320, 238.520], ["TopMetal1", 841.320, 288.520],
    ["TopMetal1", 841.320, 338.520], ["TopMetal1", 841.320, 38.520], ["TopMetal1", 841.320, 388.520], ["TopMetal1", 841.320, 438.520],
    ["TopMetal1", 841.320, 488.520], ["TopMetal1", 841.320, 538.520], ["TopMetal1", 841.320, 588.520], ["TopMetal1", 841.320, 638.520],
    ["TopMetal1", 841.320, 688.520], ["TopMetal1", 841.320, 738.520], ["TopMetal1", 841.320, 788.520], ["TopMetal1", 841.320, 838.520],
    ["TopMetal1", 841.320, 88.520], ["TopMetal1", 841.320, 888.520], ["TopMetal1", 841.320, 938.520], ["TopMetal1", 841.320, 988.520],
    ["TopMetal1", 91.320, 1038.520], ["TopMetal1", 91.320, 1088.520], ["TopMetal1", 91.320, 1138.520], ["TopMetal1", 91.320, 1188.520],
    ["TopMetal1", 91.320, 1238.520], ["TopMetal1", 91.320, 1288.520], ["TopMetal1", 91.320, 1338.520], ["TopMetal1", 91.320, 138.520],
    ["TopMetal1", 91.320, 1388.520], ["TopMetal1", 91.320, 1438.520], ["TopMetal1", 91.320, 188.520], ["TopMetal1", 91.320, 238.520],
    ["TopMetal1", 91.320, 288.520], ["TopMetal1", 91.320, 338.520], ["TopMetal1", 91.320, 38.520], ["TopMetal1", 91.320, 388.520],
    ["TopMetal1", 91.320, 438.520], ["TopMetal1", 91.320, 488.520], ["TopMetal1", 91.320, 538.520], ["TopMetal1", 91.320, 588.520],
    ["TopMetal1", 91.320, 638.520], ["TopMetal1", 91.320, 688.520], ["TopMetal1", 91.320, 738.520], ["TopMetal1", 91.320, 788.520],
    ["TopMetal1", 91.320, 838.520], ["TopMetal1", 91.320, 88.520], ["TopMetal1", 91.320, 888.520], ["TopMetal1", 91.320, 938.520],
    ["TopMetal1", 91.320, 988.520]
]
sources.VSS = [
    ["TopMetal1", 116.320, 1013.520], ["TopMetal1", 116.320, 1063.520], ["TopMetal1", 116.320, 1113.520], ["TopMetal1", 116.320, 113.520],
    ["TopMetal1", 116.320, 1163.520], ["TopMetal1", 116.320, 1213.520], ["TopMetal1", 116.320, 1263.520], ["TopMetal1", 116.320, 1313.520],
    ["TopMetal1", 116.320, 1363.520], ["TopMetal1", 116.320, 14.180], ["TopMetal1", 116.320, 1413.520], ["TopMetal1", 116.320, 1463.330],
    ["TopMetal1", 116.320, 163.520], ["TopMetal1", 116.320, 213.520], ["TopMetal1", 116.320, 263.520], ["TopMetal1", 116.320, 313.520],
    ["TopMetal1", 116.320, 363.520], ["TopMetal1", 116.320, 413.520], ["TopMetal1", 116.320, 463.520], ["TopMetal1", 116.320, 513.520],
    ["TopMetal1", 116.320, 563.520], ["TopMetal1", 116.320, 613.520], ["TopMetal1", 116.320, 63.520], ["TopMetal1", 116.320, 663.520],
    ["TopMetal1", 116.320, 713.520], ["TopMetal1", 116.320, 763.520], ["TopMetal1", 116.320, 813.520], ["TopMetal1", 116.320, 863.520],
    ["TopMetal1", 116.320, 913.520], ["TopMetal1", 116.320, 963.520], ["TopMetal1", 16.320, 1013.520], ["TopMetal1", 16.320, 1063.520],
    ["TopMetal1", 16.320, 1113.520], ["TopMetal1", 16.320, 113.520], ["TopMetal1", 16.320, 1163.520], ["TopMetal1", 16.320, 1213.520],
    ["TopMetal1", 16.320, 1263.520], ["TopMetal1", 16.320, 1313.520], ["TopMetal1", 16.320, 1363.520], ["TopMetal1", 16.320, 14.180],
    ["TopMetal1", 16.320, 1413.520], ["TopMetal1", 16.320, 1463.330], ["TopMetal1", 16.320, 163.520], ["TopMetal1", 16.320, 213.520],
    ["TopMetal1", 16.320, 263.520], ["TopMetal1", 16.320, 313.520], ["TopMetal1", 16.320, 363.520], ["TopMetal1", 16.320, 413.520],
    ["TopMetal1", 16.320, 463.520], ["TopMetal1", 16.320, 513.520], ["TopMetal1", 16.320, 563.520], ["TopMetal1", 16.320, 613.520],
    ["TopMetal1", 16.320, 63.520], ["TopMetal1", 16.320, 663.520], ["TopMetal1", 16.320, 713.520], ["TopMetal1", 16.320, 763.520],
    ["TopMetal1", 16.320, 813.520], ["TopMetal1", 16.320, 863.520], ["TopMetal1", 16.320, 913.520], ["TopMetal1", 16.320, 963.520],
    ["TopMetal1", 166.320, 1013.520], ["TopMetal1", 166.320, 1063.520], ["TopMetal1", 166.320, 1113.520], ["TopMetal1", 166.320, 113.520],
    ["TopMetal1", 166.320, 1163.520], ["TopMetal1", 166.320, 1213.520], ["TopMetal1", 166.320, 1263.520], ["TopMetal1", 166.320, 1313.520],
    ["TopMetal1", 166.320, 1363.520], ["TopMetal1", 166.320, 14.180], ["TopMetal1", 166.320, 1413.520], ["TopMetal1", 166.320, 1463.330],
    ["TopMetal1", 166.320, 163.520], ["TopMetal1", 166.320, 213.520], ["TopMetal1", 166.320, 263.520], ["TopMetal1", 166.320, 313.520],
    ["TopMetal1", 166.320, 363.520], ["TopMetal1", 166.320, 413.520], ["TopMetal1", 166.320, 463.520], ["TopMetal1", 166.320, 513.520],
    ["TopMetal1", 166.320, 563.520], ["TopMetal1", 166.320, 613.520], ["TopMetal1", 166.320, 63.520], ["TopMetal1", 166.320, 663.520],
    ["TopMetal1", 166.320, 713.520], ["TopMetal1", 166.320, 763.520], ["TopMetal1", 166.320, 813.520], ["TopMetal1", 166.320, 863.520],
    ["TopMetal1", 166.320, 913.520], ["TopMetal1", 166.320, 963.520], ["TopMetal1", 216.320, 1013.520], ["TopMetal1", 216.320, 1063.520],
    ["TopMetal1", 216.320, 1113.520], ["TopMetal1", 216.320, 113.520], ["TopMetal1", 216.320, 1163.520], ["TopMetal1", 216.320, 1213.520],
    ["TopMetal1", 216.320, 1263.520], ["TopMetal1", 216.320, 1313.520], ["TopMetal1", 216.320, 1363.520], ["TopMetal1", 216.320, 14.180],
    ["TopMetal1", 216.320, 1413.520], ["TopMetal1", 216.320, 1463.330], ["TopMetal1", 216.320, 163.520], ["TopMetal1", 216.320, 213.520],
    ["TopMetal1", 216.320, 263.520], ["TopMetal1", 216.320, 313.520], ["TopMetal1", 216.320, 363.520], ["TopMetal1", 216.320, 413.520],
    ["TopMetal1", 216.320, 463.520], ["TopMetal1", 216.320, 513.520], ["TopMetal1", 216.320, 563.520], ["TopMetal1", 216.320, 613.520],
    ["TopMetal1", 216.320, 63.520], ["TopMetal1", 216.320, 663.520], ["TopMetal1", 216.320, 713.520], ["TopMetal1", 216.320, 763.520],
    ["TopMetal1", 216.320, 813.520], ["TopMetal1", 216.320, 863.520], ["TopMetal1", 216.320, 913.520], ["TopMetal1", 216.320, 963.520],
    ["TopMetal1", 266.320, 1013.520], ["TopMetal1", 266.320, 1063.520], ["TopMetal1", 266.320, 1113.520], ["TopMetal1", 266.320, 113.520],
    ["TopMetal1", 266.320, 1163.520], ["TopMetal1", 266.320, 1213.520], ["TopMetal1", 266.320, 1263.520], ["TopMetal1", 266.320, 1313.520],
    ["TopMetal1", 266.320, 1363.520], ["TopMetal1", 266.320, 14.180], ["TopMetal1", 266.320, 1413.520], ["TopMetal1", 266.320, 1463.330],
    ["TopMetal1", 266.320, 163.520], ["TopMetal1", 266.320, 213.520], ["TopMetal1", 266.320, 263.520], ["TopMetal1", 266.320, 313.520],
    ["TopMetal1", 266.320, 363.520], ["TopMetal1", 266.320, 413.520], ["TopMetal1", 266.320, 463.520], ["TopMetal1", 266.320, 513.520],
    ["TopMetal1", 266.320, 563.520], ["TopMetal1", 266.320, 613.520], ["TopMetal1", 266.320, 63.520], ["TopMetal1", 266.320, 663.520],
    ["TopMetal1", 266.320, 713.520], ["TopMetal1", 266.320, 763.520], ["TopMetal1", 266.320, 813.520], ["TopMetal1", 266.320, 863.520],
    ["TopMetal1", 266.320, 913.520], ["TopMetal1", 266.320, 963.520], ["TopMetal1", 316.320, 1013.520], ["TopMetal1", 316.320, 1063.520],
    ["TopMetal1", 316.320, 1113.520], ["TopMetal1", 316.320, 113.520], ["TopMetal1", 316.320, 1163.520], ["TopMetal1", 316.320, 1213.520],
    ["TopMetal1", 316.320, 1263.520], ["TopMetal1", 316.320, 1313.520], ["TopMetal1", 316.320, 1363.520], ["TopMetal1", 316.320, 14.180],
    ["TopMetal1", 316.320, 1413.520], ["TopMetal1", 316.320, 1463.330], ["TopMetal1", 316.320, 163.520], ["TopMetal1", 316.320, 213.520],
    ["TopMetal1", 316.320, 263.520], ["TopMetal1", 316.320, 313.520], ["TopMetal1", 316.320, 363.520], ["TopMetal1", 316.320, 413.520],
    ["TopMetal1", 316.320, 463.520], ["TopMetal1", 316.320, 513.520], ["TopMetal1", 316.320, 563.520], ["TopMetal1", 316.320, 613.520],
    ["TopMetal1", 316.320, 63.520], ["TopMetal1", 316.320, 663.520], ["TopMetal1", 316.320, 713.520], ["TopMetal1", 316.320, 763.520],
    ["TopMetal1", 316.320, 813.520], ["TopMetal1", 316.320, 863.520], ["TopMetal1", 316.320, 913.520], ["TopMetal1", 316.320, 963.520],
    ["TopMetal1", 366.320, 1013.520], ["TopMetal1", 366.320, 1063.520], ["TopMetal1", 366.320, 1113.520], ["TopMetal1", 366.320, 113.520],
    ["TopMetal1", 366.320, 1163.520], ["TopMetal1", 366.320, 1213.520], ["TopMetal1", 366.320, 1263.520], ["TopMetal1", 366.320, 1313.520],
    ["TopMetal1", 366.320, 1363.520], ["TopMetal1", 366.320, 14.180], ["TopMetal1", 366.320, 1413.520], ["TopMetal1", 366.320, 1463.330],
    ["TopMetal1", 366.320, 163.520], ["TopMetal1", 366.320, 213.520], ["TopMetal1", 366.320, 263.520], ["TopMetal1", 366.320, 313.520],
    ["TopMetal1", 366.320, 363.520], ["TopMetal1", 366.320, 413.520], ["TopMetal1", 366.320, 463.520], ["TopMetal1", 366.320, 513.520],
    ["TopMetal1", 366.320, 563.520], ["TopMetal1", 366.320, 613.520], ["TopMetal1", 366.320, 63.520], ["TopMetal1", 366.320, 663.520],
    ["TopMetal1", 366.320, 713.520], ["TopMetal1", 366.320, 763.520], ["TopMetal1", 366.320, 813.520], ["TopMetal1", 366.320, 863.520],
    ["TopMetal1", 366.320, 913.520], ["TopMetal1", 366.320, 963.520], ["TopMetal1", 416.320, 1013.520], ["TopMetal1", 416.320, 1063.520],
    ["TopMetal1", 416.320, 1113.520], ["TopMetal1", 416.320, 113.520], ["TopMetal1", 416.320, 1163.520], ["TopMetal1", 416.320, 1213.520],
    ["TopMetal1", 416.320, 1263.520], ["TopMetal1", 416.320, 1313.520], ["TopMetal1", 416.320, 1363.520], ["TopMetal1", 416.320, 14.180],
    ["TopMetal1", 416.320, 1413.520], ["TopMetal1", 416.320, 1463.330], ["TopMetal1", 416.320, 163.520], ["TopMetal1", 416.320, 213.520],
    ["TopMetal1", 416.320, 263.520], ["TopMetal1", 416.320, 313.520], ["TopMetal1", 416.320, 363.520], ["TopMetal1", 416.320, 413.520],
    ["TopMetal1", 416.320, 463.520], ["TopMetal1", 416.320, 513.520], ["TopMetal1", 416.320, 563.520], ["TopMetal1", 416.320, 613.520],
    ["TopMetal1", 416.320, 63.520], ["TopMetal1", 416.320, 663.520], ["TopMetal1", 416.320, 713.520], ["TopMetal1", 416.320, 763.520],
    ["TopMetal1", 416.320, 813.520], ["TopMetal1", 416.320, 863.520], ["TopMetal1", 416.320, 913.520], ["TopMetal1", 416.320, 963.520],
    ["TopMetal1", 466.320, 1013.520], ["TopMetal1", 466.320, 1063.520], ["TopMetal1", 466.320, 1113.520], ["TopMetal1", 466.320, 113.520],
    ["TopMetal1", 466.320, 1163.520], ["TopMetal1", 466.320, 1213.520], ["TopMetal1", 466.320, 1263.520], ["TopMetal1", 466.320, 1313.520],
    ["TopMetal1", 466.320, 1363.520], ["TopMetal1", 466.320, 14.180], ["TopMetal1", 466.320, 1413.520], ["TopMetal1", 466.320, 1463.330],
    ["TopMetal1", 466.320, 163.520], ["TopMetal1", 466.320, 213.520], ["TopMetal1", 466.320, 263.520], ["TopMetal1", 466.320, 313.520],
    ["TopMetal1", 466.320, 363.520], ["TopMetal1", 466.320, 413.520], ["TopMetal1", 466.320, 463.520], ["TopMetal1", 466.320, 513.520],
    ["TopMetal1", 466.320, 563.520], ["TopMetal1", 466.320, 613.520], ["TopMetal1", 466.320, 63.520], ["TopMetal1", 466.320, 663.520],
    ["TopMetal1", 466.320, 713.520], ["TopMetal1", 466.320, 763.520], ["TopMetal1", 466.320, 813.520], ["TopMetal1", 466.320, 863.520],
    ["TopMetal1", 466.320, 913.520], ["TopMetal1", 466.320, 963.520], ["TopMetal1", 516.320, 1013.520], ["TopMetal1", 516.320, 1063.520],
    ["TopMetal1", 516.320, 1113.520], ["TopMetal1", 516.320, 113.520], ["TopMetal1", 516.320, 1163.520], ["TopMetal1", 516.320, 1213.520],
    ["TopMetal1", 516.320, 1263.520], ["TopMetal1", 516.320, 1313.520], ["TopMetal1", 516.320, 1363.520], ["TopMetal1", 516.320, 14.180],
    ["TopMetal1", 516.320, 1413.520], ["TopMetal1", 516.320, 1463.330], ["TopMetal1", 516.320, 163.520], ["TopMetal1", 516.320, 213.520],
    ["TopMetal1", 516.320, 263.520], ["TopMetal1", 516.320, 313.520], ["TopMetal1", 516.320, 363.520], ["TopMetal1", 516.320, 413.520],
    ["TopMetal1", 516.320, 463.520], ["TopMetal1", 516.320, 513.520], ["TopMetal1", 516.320, 563.520], ["TopMetal1", 516.320, 613.520],
    ["TopMetal1", 516.320, 63.520], ["TopMetal1", 516.320, 663.520], ["TopMetal1", 516.320, 713.520], ["TopMetal1", 516.320, 763.520],
    ["TopMetal1", 516.320, 813.520], ["TopMetal1", 516.320, 863.520], ["TopMetal1", 516.320, 913.520], ["TopMetal1", 516.320, 963.520],
    ["TopMetal1", 566.320, 1013.520], ["TopMetal1", 566.320, 1063.520], ["TopMetal1", 566.320, 1113.520], ["TopMetal1", 566.320, 113.520],
    ["TopMetal1", 566.320, 1163.520], ["TopMetal1", 566.320, 1213.520], ["TopMetal1", 566.320, 1263.520], ["TopMetal1", 566.320, 1313.520],
    ["TopMetal1", 566.320, 1363.520], ["TopMetal1", 566.320, 14.180], ["TopMetal1", 566.320, 1413.520], ["TopMetal1", 566.320, 1463.330],
    ["TopMetal1", 566.320, 163.520], ["TopMetal1", 566.320, 213.520], ["TopMetal1", 566.320, 263.520], ["TopMetal1", 566.320, 313.520],
    ["TopMetal1", 566.320, 363.520], ["TopMetal1", 566.320, 413.520], ["TopMetal1", 566.320, 463.520], ["TopMetal1", 566.320, 513.520],
    ["TopMetal1", 566.320, 563.520], ["TopMetal1", 566.320, 613.520], ["TopMetal1", 566.320, 63.520], ["TopMetal1", 566.320, 663.520],
    ["TopMetal1", 566.320, 713.520], ["TopMetal1", 566.320, 763.520], ["TopMetal1", 566.320, 813.520], ["TopMetal1", 566.320, 863.520],
    ["TopMetal1", 566.320, 913.520], ["TopMetal1", 566.320, 963.520], ["TopMetal1", 616.320, 1013.520], ["TopMetal1", 616.320, 1063.520],
    ["TopMetal1", 616.320, 1113.520], ["TopMetal1", 616.320, 113.520], ["TopMetal1", 616.320, 1163.520], ["TopMetal1", 616.320, 1213.520],
    ["TopMetal1", 616.320, 1263.520], ["TopMetal1", 616.320, 1313.520], ["TopMetal1", 616.320, 1363.520], ["TopMetal1", 616.320, 14.180],
    ["TopMetal1", 616.320, 1413.520], ["TopMetal1", 616.320, 1463.330], ["TopMetal1", 616.320, 163.520], ["TopMetal1", 616.320, 213.520],
    ["TopMetal1", 616.320, 263.520], ["TopMetal1", 616.320, 313.520], ["TopMetal1", 616.320, 363.520], ["TopMetal1", 616.320, 413.520],
    ["TopMetal1", 616.320, 463.520], ["TopMetal1", 616.320, 513.520], ["TopMetal1", 616.320, 563.520], ["TopMetal1", 616.320, 613.520],
    ["TopMetal1", 616.320, 63.520], ["TopMetal1", 616.320, 663.520], ["TopMetal1", 616.320, 713.520], ["TopMetal1", 616.320, 763.520],
    ["TopMetal1", 616.320, 813.520], ["TopMetal1", 616.320, 863.520], ["TopMetal1", 616.320, 913.520], ["TopMetal1", 616.320, 963.520],
    ["TopMetal1", 66.320, 1013.520], ["TopMetal1", 66.320, 1063.520], ["TopMetal1", 66.320, 1113.520], ["TopMetal1", 66.320, 113.520],
    ["TopMetal1", 66.320, 1163.520], ["TopMetal1", 66.320, 1213.520], ["TopMetal1", 66.320, 1263.520], ["TopMetal1", 66.320, 1313.520],
    ["TopMetal1", 66.320, 1363.520], ["TopMetal1", 66.320, 14.180], ["TopMetal1", 66.320, 1413.520], ["TopMetal1", 66.320, 1463.330],
    ["TopMetal1", 66.320, 163.520], ["TopMetal1", 66.320, 213.520], ["TopMetal1", 66.320, 263.520], ["TopMetal1", 66.320, 313.520],
    ["TopMetal1", 66.320, 363.520], ["TopMetal1", 66.320, 413.520], ["TopMetal1", 66.320, 463.520], ["TopMetal1", 66.320, 513.520],
    ["TopMetal1", 66.320, 563.520], ["TopMetal1", 66.320, 613.520], ["TopMetal1", 66.320, 63.520], ["TopMetal1", 66.320, 663.520],
    ["TopMetal1", 66.320, 713.520], ["TopMetal1", 66.320, 763.520], ["TopMetal1", 66.320, 813.520], ["TopMetal1", 66.320, 863.520],
    ["TopMetal1", 66.320, 913.520], ["TopMetal1", 66.320, 963.520], ["TopMetal1", 666.320, 1013.520], ["TopMetal1", 666.320, 1063.520],
    ["TopMetal1", 666.320, 1113.520], ["TopMetal1", 666.320, 113.520], ["TopMetal1", 666.320, 1163.520], ["TopMetal1", 666.320, 1213.520],
    ["TopMetal1", 666.320, 1263.520], ["TopMetal1", 666.320, 1313.520], ["TopMetal1", 666.320, 1363.520], ["TopMetal1", 666.320, 14.180],
    ["TopMetal1", 666.320, 1413.520], ["TopMetal1", 666.320, 1463.330], ["TopMetal1", 666.320, 163.520], ["TopMetal1", 666.320, 213.520],
    ["TopMetal1", 666.320, 263.520], ["TopMetal1", 666.320, 313.520], ["TopMetal1", 666.320, 363.520], ["TopMetal1", 666.320, 413.520],
    ["TopMetal1", 666.320, 463.520], ["TopMetal1", 666.320, 513.520], ["TopMetal1", 666.320, 563.520], ["TopMetal1", 666.320, 613.520],
    ["TopMetal1", 666.320, 63.520], ["TopMetal1", 666.320, 663.520], ["TopMetal1", 666.320, 713.520], ["TopMetal1", 666.320, 763.520],
    ["TopMetal1", 666.320, 813.520], ["TopMetal1", 666.320, 863.520], ["TopMetal1", 666.320, 913.520], ["TopMetal1", 666.320, 963.520],
    ["TopMetal1", 716.320, 1013.520], ["TopMetal1", 716.320, 1063.520], ["TopMetal1", 716.320, 1113.520], ["TopMetal1", 716.320, 113.520],
    ["TopMetal1", 716.320, 1163.520], ["TopMetal1", 716.320, 1213.520], ["TopMetal1", 716.320, 1263.520], ["TopMetal1", 716.320, 1313.520],
    ["TopMetal1", 716.320, 1363.520], ["TopMetal1", 716.320, 14.180], ["TopMetal1", 716.320, 1413.520], ["TopMetal1", 716.320, 1463.330],
    ["TopMetal1", 716.320, 163.520], ["TopMetal1", 716.320, 213.520], ["TopMetal1", 716.320, 263.520], ["TopMetal1", 716.320, 313.520],
    ["TopMetal1", 716.320, 363.520], ["TopMetal1", 716.320, 413.520], ["TopMetal1", 716.320, 463.520], ["TopMetal1", 716.320, 513.520],
    ["TopMetal1", 716.320, 563.520], ["TopMetal1", 716.320, 613.520], ["TopMetal1", 716.320, 63.520], ["TopMetal1", 716.320, 663.520],
    ["TopMetal1", 716.320, 713.520], ["TopMetal1", 716.320, 763.520], ["TopMetal1", 716.320, 813.520], ["TopMetal1", 716.320, 863.520],
    ["TopMetal1", 716.320, 913.520], ["TopMetal1", 716.320, 963.520], ["TopMetal1", 766.320, 1013.520], ["TopMetal1", 766.320, 1063.520],
    ["TopMetal1", 766.320, 1113.520], ["TopMetal1", 766.320, 113.520], ["TopMetal1", 766.320, 1163.520], ["TopMetal1", 766.320, 1213.520],
    ["TopMetal1", 766.320, 1263.520], ["TopMetal1", 766.320, 1313.520], ["TopMetal1", 766.320, 1363.520], ["TopMetal1", 766.320, 14.180],
    ["TopMetal1", 766.320, 1413.520], ["TopMetal1", 766.320, 1463.330], ["TopMetal1", 766.320, 163.520], ["TopMetal1", 766.320, 213.520],
    ["TopMetal1", 766.320, 263.520], ["TopMetal1", 766.320, 313.520], ["TopMetal1", 766.320, 363.520], ["TopMetal1", 766.320, 413.520],
    ["TopMetal1", 766.320, 463.520], ["TopMetal1", 766.320, 513.520], ["TopMetal1", 766.320, 563.520], ["TopMetal1", 766.320, 613.520],
    ["TopMetal1", 766.320, 63.520], ["TopMetal1", 766.320, 663.520], ["TopMetal1", 766.320, 713.520], ["TopMetal1", 766.320, 763.520],
    ["TopMetal1", 766.320, 813.520], ["TopMetal1", 766.320, 863.520], ["TopMetal1", 766.320, 913.520], ["TopMetal1", 766.320, 963.520],
    ["TopMetal1", 816.320, 1013.520], ["TopMetal1", 816.320, 1063.520], ["TopMetal1", 816.320, 1113.520], ["TopMetal1", 816.320, 113.520],
    ["TopMetal1", 816.320, 1163.520], ["TopMetal1", 816.320, 1213.520], ["TopMetal1", 816.320, 1263.520], ["TopMetal1", 816.320, 13.975],
    ["TopMetal1", 816.320, 1313.520], ["TopMetal1", 816.320, 1363.520], ["TopMetal1", 816.320, 1413.520], ["TopMetal1", 816.320, 1463.330],
    ["TopMetal1", 816.320, 163.520], ["TopMetal1", 816.320, 213.520], ["TopMetal1", 816.320, 263.520], ["TopMetal1", 816.320, 313.520],
    ["TopMetal1", 816.320, 363.520], ["TopMetal1", 816.320, 413.520], ["TopMetal1", 816.320, 463.520], ["TopMetal1", 816.320, 513.520],
    ["TopMetal1", 816.320, 563.520], ["TopMetal1", 816.320, 613.520], ["TopMetal1", 816.320, 63.520], ["TopMetal1", 816.320, 663.520],
    ["TopMetal1", 816.320, 713.520], ["TopMetal1", 816.320, 763.520], ["TopMetal1", 816.320, 813.520], ["TopMetal1", 816.320, 863.520],
    ["TopMetal1", 816.320, 913.520], ["TopMetal1", 816.320, 963.520], ["TopMetal1", 866.320, 1013.520], ["TopMetal1", 866.320, 1063.520],
    ["TopMetal1", 866.320, 1113.520], ["TopMetal1", 866.320, 113.520], ["TopMetal1", 866.320, 1163.520], ["TopMetal1", 866.320, 1213.520],
    ["TopMetal1", 866.320, 1263.520], ["TopMetal1", 866.320, 13.975], ["TopMetal1", 866.320, 1313.520], ["TopMetal1", 866.320, 1363.520],
    ["TopMetal1", 866.320, 1413.520], ["TopMetal1", 866.320, 1463.330], ["TopMetal1", 866.320, 163.520], ["TopMetal1", 866.320, 213.520],
    ["TopMetal1", 866.320, 263.520], ["TopMetal1", 866.320, 313.520], ["TopMetal1", 866.320, 363.520], ["TopMetal1", 866.320, 413.520],
    ["TopMetal1", 866.320, 463.520], ["TopMetal1", 866.320, 513.520], ["TopMetal1", 866.320, 563.520], ["TopMetal1", 866.320, 613.520],
    ["TopMetal1", 866.320, 63.520], ["TopMetal1", 866.320, 663.520], ["TopMetal1", 866.320, 713.520], ["TopMetal1", 866.320, 763.520],
    ["TopMetal1", 866.320, 813.520], ["TopMetal1", 866.320, 863.520], ["TopMetal1", 866.320, 913.520], ["TopMetal1", 866.320, 963.520]
]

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

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top's clock mux and reset bypass act on test mode; the partition's clock gates take scan_en"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in test the top bypasses its reset synchronizer, so rst_n follows the tester's reset pin, which changes only while the shift clocks are still"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by placement"

[timing]
max_fanout = 8
# data transitions at most 1.0 ns at every corner, clock paths 0.5 ns (specification, Transition limits)
max_slew_ns = 1.0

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

# Budgets in shift and capture. The branch link follows the tester protocol (specification,
# Tester protocol): a change 4.5 to 5.5 ns after the group's edge at test_clk and a strobe 5.5 to
# 4.5 ns before the next, where the edge reaches this clock pin 1.0 to 3.0 ns after test_clk, the
# registers at most 1.5 ns after the pin, and the top's port buffer adds at most 0.5 ns. The other
# ports follow the 5 ns stagger of the groups.
[[timing.port]]
name = ["fe_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [5.5, 10.5]

[[timing.port]]
name = ["corr_*", "sts_*", "bist_fail*"]
modes = ["shift", "capture"]
output_ns = [0.0, 23.0]

[[timing.port]]
name = ["cfg_*", "bist_*"]
modes = ["shift", "capture"]
input_ns = [20.0, 37.0]

# scan_en changes 4.5 to 5.5 ns after u_branch0's edge, 4.5 to 20.5 ns after this group's edge in
# the partition's four places, and so 0 to 19.5 ns after the registers' arrival, with up to 2.5 ns
# of the top's tree to the pin
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [5.0, 28.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10
