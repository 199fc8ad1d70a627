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
    ["TopMetal1", 141.320, 1027.180], ["TopMetal1", 141.320, 1077.180], ["TopMetal1", 141.320, 1127.180], ["TopMetal1", 141.320, 1177.180],
    ["TopMetal1", 141.320, 1227.180], ["TopMetal1", 141.320, 127.180], ["TopMetal1", 141.320, 1277.180], ["TopMetal1", 141.320, 1327.180],
    ["TopMetal1", 141.320, 1377.180], ["TopMetal1", 141.320, 1427.180], ["TopMetal1", 141.320, 177.180], ["TopMetal1", 141.320, 227.180],
    ["TopMetal1", 141.320, 27.180], ["TopMetal1", 141.320, 277.180], ["TopMetal1", 141.320, 327.180], ["TopMetal1", 141.320, 377.180],
    ["TopMetal1", 141.320, 427.180], ["TopMetal1", 141.320, 477.180], ["TopMetal1", 141.320, 527.180], ["TopMetal1", 141.320, 577.180],
    ["TopMetal1", 141.320, 627.180], ["TopMetal1", 141.320, 677.180], ["TopMetal1", 141.320, 727.180], ["TopMetal1", 141.320, 77.180],
    ["TopMetal1", 141.320, 777.180], ["TopMetal1", 141.320, 827.180], ["TopMetal1", 141.320, 877.180], ["TopMetal1", 141.320, 927.180],
    ["TopMetal1", 141.320, 977.180], ["TopMetal1", 191.320, 1027.180], ["TopMetal1", 191.320, 1077.180], ["TopMetal1", 191.320, 1127.180],
    ["TopMetal1", 191.320, 1177.180], ["TopMetal1", 191.320, 1227.180], ["TopMetal1", 191.320, 127.180], ["TopMetal1", 191.320, 1277.180],
    ["TopMetal1", 191.320, 1327.180], ["TopMetal1", 191.320, 1377.180], ["TopMetal1", 191.320, 1427.180], ["TopMetal1", 191.320, 177.180],
    ["TopMetal1", 191.320, 227.180], ["TopMetal1", 191.320, 27.180], ["TopMetal1", 191.320, 277.180], ["TopMetal1", 191.320, 327.180],
    ["TopMetal1", 191.320, 377.180], ["TopMetal1", 191.320, 427.180], ["TopMetal1", 191.320, 477.180], ["TopMetal1", 191.320, 527.180],
    ["TopMetal1", 191.320, 577.180], ["TopMetal1", 191.320, 627.180], ["TopMetal1", 191.320, 677.180], ["TopMetal1", 191.320, 727.180],
    ["TopMetal1", 191.320, 77.180], ["TopMetal1", 191.320, 777.180], ["TopMetal1", 191.320, 827.180], ["TopMetal1", 191.320, 877.180],
    ["TopMetal1", 191.320, 927.180], ["TopMetal1", 191.320, 977.180], ["TopMetal1", 241.320, 1027.180], ["TopMetal1", 241.320, 1077.180],
    ["TopMetal1", 241.320, 1127.180], ["TopMetal1", 241.320, 1177.180], ["TopMetal1", 241.320, 1227.180], ["TopMetal1", 241.320, 127.180],
    ["TopMetal1", 241.320, 1277.180], ["TopMetal1", 241.320, 1327.180], ["TopMetal1", 241.320, 1377.180], ["TopMetal1", 241.320, 1427.180],
    ["TopMetal1", 241.320, 177.180], ["TopMetal1", 241.320, 227.180], ["TopMetal1", 241.320, 27.180], ["TopMetal1", 241.320, 277.180],
    ["TopMetal1", 241.320, 327.180], ["TopMetal1", 241.320, 377.180], ["TopMetal1", 241.320, 427.180], ["TopMetal1", 241.320, 477.180],
    ["TopMetal1", 241.320, 527.180], ["TopMetal1", 241.320, 577.180], ["TopMetal1", 241.320, 627.180], ["TopMetal1", 241.320, 677.180],
    ["TopMetal1", 241.320, 727.180], ["TopMetal1", 241.320, 77.180], ["TopMetal1", 241.320, 777.180], ["TopMetal1", 241.320, 827.180],
    ["TopMetal1", 241.320, 877.180], ["TopMetal1", 241.320, 927.180], ["TopMetal1", 241.320, 977.180], ["TopMetal1", 291.320, 1027.180],
    ["TopMetal1", 291.320, 1077.180], ["TopMetal1", 291.320, 1127.180], ["TopMetal1", 291.320, 1177.180], ["TopMetal1", 291.320, 1227.180],
    ["TopMetal1", 291.320, 127.180], ["TopMetal1", 291.320, 1277.180], ["TopMetal1", 291.320, 1327.180], ["TopMetal1", 291.320, 1377.180],
    ["TopMetal1", 291.320, 1427.180], ["TopMetal1", 291.320, 177.180], ["TopMetal1", 291.320, 227.180], ["TopMetal1", 291.320, 27.180],
    ["TopMetal1", 291.320, 277.180], ["TopMetal1", 291.320, 327.180], ["TopMetal1", 291.320, 377.180], ["TopMetal1", 291.320, 427.180],
    ["TopMetal1", 291.320, 477.180], ["TopMetal1", 291.320, 527.180], ["TopMetal1", 291.320, 577.180], ["TopMetal1", 291.320, 627.180],
    ["TopMetal1", 291.320, 677.180], ["TopMetal1", 291.320, 727.180], ["TopMetal1", 291.320, 77.180], ["TopMetal1", 291.320, 777.180],
    ["TopMetal1", 291.320, 827.180], ["TopMetal1", 291.320, 877.180], ["TopMetal1", 291.320, 927.180], ["TopMetal1", 291.320, 977.180],
    ["TopMetal1", 341.320, 1027.180], ["TopMetal1", 341.320, 1077.180], ["TopMetal1", 341.320, 1127.180], ["TopMetal1", 341.320, 1177.180],
    ["TopMetal1", 341.320, 1227.180], ["TopMetal1", 341.320, 127.180], ["TopMetal1", 341.320, 1277.180], ["TopMetal1", 341.320, 1327.180],
    ["TopMetal1", 341.320, 1377.180], ["TopMetal1", 341.320, 1427.180], ["TopMetal1", 341.320, 177.180], ["TopMetal1", 341.320, 227.180],
    ["TopMetal1", 341.320, 27.180], ["TopMetal1", 341.320, 277.180], ["TopMetal1", 341.320, 327.180], ["TopMetal1", 341.320, 377.180],
    ["TopMetal1", 341.320, 427.180], ["TopMetal1", 341.320, 477.180], ["TopMetal1", 341.320, 527.180], ["TopMetal1", 341.320, 577.180],
    ["TopMetal1", 341.320, 627.180], ["TopMetal1", 341.320, 677.180], ["TopMetal1", 341.320, 727.180], ["TopMetal1", 341.320, 77.180],
    ["TopMetal1", 341.320, 777.180], ["TopMetal1", 341.320, 827.180], ["TopMetal1", 341.320, 877.180], ["TopMetal1", 341.320, 927.180],
    ["TopMetal1", 341.320, 977.180], ["TopMetal1", 391.320, 1027.180], ["TopMetal1", 391.320, 1077.180], ["TopMetal1", 391.320, 1127.180],
    ["TopMetal1", 391.320, 1177.180], ["TopMetal1", 391.320, 1227.180], ["TopMetal1", 391.320, 127.180], ["TopMetal1", 391.320, 1277.180],
    ["TopMetal1", 391.320, 1327.180], ["TopMetal1", 391.320, 1377.180], ["TopMetal1", 391.320, 1427.180], ["TopMetal1", 391.320, 177.180],
    ["TopMetal1", 391.320, 227.180], ["TopMetal1", 391.320, 27.180], ["TopMetal1", 391.320, 277.180], ["TopMetal1", 391.320, 327.180],
    ["TopMetal1", 391.320, 377.180], ["TopMetal1", 391.320, 427.180], ["TopMetal1", 391.320, 477.180], ["TopMetal1", 391.320, 527.180],
    ["TopMetal1", 391.320, 577.180], ["TopMetal1", 391.320, 627.180], ["TopMetal1", 391.320, 677.180], ["TopMetal1", 391.320, 727.180],
    ["TopMetal1", 391.320, 77.180], ["TopMetal1", 391.320, 777.180], ["TopMetal1", 391.320, 827.180], ["TopMetal1", 391.320, 877.180],
    ["TopMetal1", 391.320, 927.180], ["TopMetal1", 391.320, 977.180], ["TopMetal1", 41.320, 1027.180], ["TopMetal1", 41.320, 1077.180],
    ["TopMetal1", 41.320, 1127.180], ["TopMetal1", 41.320, 1177.180], ["TopMetal1", 41.320, 1227.180], ["TopMetal1", 41.320, 127.180],
    ["TopMetal1", 41.320, 1277.180], ["TopMetal1", 41.320, 1327.180], ["TopMetal1", 41.320, 1377.180], ["TopMetal1", 41.320, 1427.180],
    ["TopMetal1", 41.320, 177.180], ["TopMetal1", 41.320, 227.180], ["TopMetal1", 41.320, 27.180], ["TopMetal1", 41.320, 277.180],
    ["TopMetal1", 41.320, 327.180], ["TopMetal1", 41.320, 377.180], ["TopMetal1", 41.320, 427.180], ["TopMetal1", 41.320, 477.180],
    ["TopMetal1", 41.320, 527.180], ["TopMetal1", 41.320, 577.180], ["TopMetal1", 41.320, 627.180], ["TopMetal1", 41.320, 677.180],
    ["TopMetal1", 41.320, 727.180], ["TopMetal1", 41.320, 77.180], ["TopMetal1", 41.320, 777.180], ["TopMetal1", 41.320, 827.180],
    ["TopMetal1", 41.320, 877.180], ["TopMetal1", 41.320, 927.180], ["TopMetal1", 41.320, 977.180], ["TopMetal1", 441.320, 1027.180],
    ["TopMetal1", 441.320, 1077.180], ["TopMetal1", 441.320, 1127.180], ["TopMetal1", 441.320, 1177.180], ["TopMetal1", 441.320, 1227.180],
    ["TopMetal1", 441.320, 127.180], ["TopMetal1", 441.320, 1277.180], ["TopMetal1", 441.320, 1327.180], ["TopMetal1", 441.320, 1377.180],
    ["TopMetal1", 441.320, 1427.180], ["TopMetal1", 441.320, 177.180], ["TopMetal1", 441.320, 227.180], ["TopMetal1", 441.320, 27.180],
    ["TopMetal1", 441.320, 277.180], ["TopMetal1", 441.320, 327.180], ["TopMetal1", 441.320, 377.180], ["TopMetal1", 441.320, 427.180],
    ["TopMetal1", 441.320, 477.180], ["TopMetal1", 441.320, 527.180], ["TopMetal1", 441.320, 577.180], ["TopMetal1", 441.320, 627.180],
    ["TopMetal1", 441.320, 677.180], ["TopMetal1", 441.320, 727.180], ["TopMetal1", 441.320, 77.180], ["TopMetal1", 441.320, 777.180],
    ["TopMetal1", 441.320, 827.180], ["TopMetal1", 441.320, 877.180], ["TopMetal1", 441.320, 927.180], ["TopMetal1", 441.320, 977.180],
    ["TopMetal1", 491.320, 1027.180], ["TopMetal1", 491.320, 1077.180], ["TopMetal1", 491.320, 1127.180], ["TopMetal1", 491.320, 1177.180],
    ["TopMetal1", 491.320, 1227.180], ["TopMetal1", 491.320, 127.180], ["TopMetal1", 491.320, 1277.180], ["TopMetal1", 491.320, 1327.180],
    ["TopMetal1", 491.320, 1377.180], ["TopMetal1", 491.320, 1427.180], ["TopMetal1", 491.320, 177.180], ["TopMetal1", 491.320, 227.180],
    ["TopMetal1", 491.320, 27.180], ["TopMetal1", 491.320, 277.180], ["TopMetal1", 491.320, 327.180], ["TopMetal1", 491.320, 377.180],
    ["TopMetal1", 491.320, 427.180], ["TopMetal1", 491.320, 477.180], ["TopMetal1", 491.320, 527.180], ["TopMetal1", 491.320, 577.180],
    ["TopMetal1", 491.320, 627.180], ["TopMetal1", 491.320, 677.180], ["TopMetal1", 491.320, 727.180], ["TopMetal1", 491.320, 77.180],
    ["TopMetal1", 491.320, 777.180], ["TopMetal1", 491.320, 827.180], ["TopMetal1", 491.320, 877.180], ["TopMetal1", 491.320, 927.180],
    ["TopMetal1", 491.320, 977.180], ["TopMetal1", 541.320, 1027.180], ["TopMetal1", 541.320, 1077.180], ["TopMetal1", 541.320, 1127.180],
    ["TopMetal1", 541.320, 1177.180], ["TopMetal1", 541.320, 1227.180], ["TopMetal1", 541.320, 127.180], ["TopMetal1", 541.320, 1277.180],
    ["TopMetal1", 541.320, 1327.180], ["TopMetal1", 541.320, 1377.180], ["TopMetal1", 541.320, 1427.180], ["TopMetal1", 541.320, 177.180],
    ["TopMetal1", 541.320, 227.180], ["TopMetal1", 541.320, 27.180], ["TopMetal1", 541.320, 277.180], ["TopMetal1", 541.320, 327.180],
    ["TopMetal1", 541.320, 377.180], ["TopMetal1", 541.320, 427.180], ["TopMetal1", 541.320, 477.180], ["TopMetal1", 541.320, 527.180],
    ["TopMetal1", 541.320, 577.180], ["TopMetal1", 541.320, 627.180], ["TopMetal1", 541.320, 677.180], ["TopMetal1", 541.320, 727.180],
    ["TopMetal1", 541.320, 77.180], ["TopMetal1", 541.320, 777.180], ["TopMetal1", 541.320, 827.180], ["TopMetal1", 541.320, 877.180],
    ["TopMetal1", 541.320, 927.180], ["TopMetal1", 541.320, 977.180], ["TopMetal1", 591.320, 1027.180], ["TopMetal1", 591.320, 1077.180],
    ["TopMetal1", 591.320, 1127.180], ["TopMetal1", 591.320, 1177.180], ["TopMetal1", 591.320, 1227.180], ["TopMetal1", 591.320, 127.180],
    ["TopMetal1", 591.320, 1277.180], ["TopMetal1", 591.320, 1327.180], ["TopMetal1", 591.320, 1377.180], ["TopMetal1", 591.320, 1427.180],
    ["TopMetal1", 591.320, 177.180], ["TopMetal1", 591.320, 227.180], ["TopMetal1", 591.320, 27.180], ["TopMetal1", 591.320, 277.180],
    ["TopMetal1", 591.320, 327.180], ["TopMetal1", 591.320, 377.180], ["TopMetal1", 591.320, 427.180], ["TopMetal1", 591.320, 477.180],
    ["TopMetal1", 591.320, 527.180], ["TopMetal1", 591.320, 577.180], ["TopMetal1", 591.320, 627.180], ["TopMetal1", 591.320, 677.180],
    ["TopMetal1", 591.320, 727.180], ["TopMetal1", 591.320, 77.180], ["TopMetal1", 591.320, 777.180], ["TopMetal1", 591.320, 827.180],
    ["TopMetal1", 591.320, 877.180], ["TopMetal1", 591.320, 927.180], ["TopMetal1", 591.320, 977.180], ["TopMetal1", 641.320, 1027.180],
    ["TopMetal1", 641.320, 1077.180], ["TopMetal1", 641.320, 1127.180], ["TopMetal1", 641.320, 1177.180], ["TopMetal1", 641.320, 1227.180],
    ["TopMetal1", 641.320, 127.180], ["TopMetal1", 641.320, 1277.180], ["TopMetal1", 641.320, 1327.180], ["TopMetal1", 641.320, 1377.180],
    ["TopMetal1", 641.320, 1427.180], ["TopMetal1", 641.320, 177.180], ["TopMetal1", 641.320, 227.180], ["TopMetal1", 641.320, 27.180],
    ["TopMetal1", 641.320, 277.180], ["TopMetal1", 641.320, 327.180], ["TopMetal1", 641.320, 377.180], ["TopMetal1", 641.320, 427.180],
    ["TopMetal1", 641.320, 477.180], ["TopMetal1", 641.320, 527.180], ["TopMetal1", 641.320, 577.180], ["TopMetal1", 641.320, 627.180],
    ["TopMetal1", 641.320, 677.180], ["TopMetal1", 641.320, 727.180], ["TopMetal1", 641.320, 77.180], ["TopMetal1", 641.320, 777.180],
    ["TopMetal1", 641.320, 827.180], ["TopMetal1", 641.320, 877.180], ["TopMetal1", 641.320, 927.180], ["TopMetal1", 641.320, 977.180],
    ["TopMetal1", 691.320, 1027.180], ["TopMetal1", 691.320, 1077.180], ["TopMetal1", 691.320, 1127.180], ["TopMetal1", 691.320, 1177.180],
    ["TopMetal1", 691.320, 1227.180], ["TopMetal1", 691.320, 127.180], ["TopMetal1", 691.320, 1277.180], ["TopMetal1", 691.320, 1327.180],
    ["TopMetal1", 691.320, 1377.180], ["TopMetal1", 691.320, 1427.180], ["TopMetal1", 691.320, 177.180], ["TopMetal1", 691.320, 227.180],
    ["TopMetal1", 691.320, 27.180], ["TopMetal1", 691.320, 277.180], ["TopMetal1", 691.320, 327.180], ["TopMetal1", 691.320, 377.180],
    ["TopMetal1", 691.320, 427.180], ["TopMetal1", 691.320, 477.180], ["TopMetal1", 691.320, 527.180], ["TopMetal1", 691.320, 577.180],
    ["TopMetal1", 691.320, 627.180], ["TopMetal1", 691.320, 677.180], ["TopMetal1", 691.320, 727.180], ["TopMetal1", 691.320, 77.180],
    ["TopMetal1", 691.320, 777.180], ["TopMetal1", 691.320, 827.180], ["TopMetal1", 691.320, 877.180], ["TopMetal1", 691.320, 927.180],
    ["TopMetal1", 691.320, 977.180], ["TopMetal1", 741.320, 1027.180], ["TopMetal1", 741.320, 1077.180], ["TopMetal1", 741.320, 1127.180],
    ["TopMetal1", 741.320, 1177.180], ["TopMetal1", 741.320, 1227.180], ["TopMetal1", 741.320, 127.180], ["TopMetal1", 741.320, 1277.180],
    ["TopMetal1", 741.320, 1327.180], ["TopMetal1", 741.320, 1377.180], ["TopMetal1", 741.320, 1427.180], ["TopMetal1", 741.320, 177.180],
    ["TopMetal1", 741.320, 227.180], ["TopMetal1", 741.320, 27.180], ["TopMetal1", 741.320, 277.180], ["TopMetal1", 741.320, 327.180],
    ["TopMetal1", 741.320, 377.180], ["TopMetal1", 741.320, 427.180], ["TopMetal1", 741.320, 477.180], ["TopMetal1", 741.320, 527.180],
    ["TopMetal1", 741.320, 577.180], ["TopMetal1", 741.320, 627.180], ["TopMetal1", 741.320, 677.180], ["TopMetal1", 741.320, 727.180],
    ["TopMetal1", 741.320, 77.180], ["TopMetal1", 741.320, 777.180], ["TopMetal1", 741.320, 827.180], ["TopMetal1", 741.320, 877.180],
    ["TopMetal1", 741.320, 927.180], ["TopMetal1", 741.320, 977.180], ["TopMetal1", 791.320, 1027.180], ["TopMetal1", 791.320, 1077.180],
    ["TopMetal1", 791.320, 1127.180], ["TopMetal1", 791.320, 1177.180], ["TopMetal1", 791.320, 1227.180], ["TopMetal1", 791.320, 127.180],
    ["TopMetal1", 791.320, 1277.180], ["TopMetal1", 791.320, 1327.180], ["TopMetal1", 791.320, 1377.180], ["TopMetal1", 791.320, 1427.180],
    ["TopMetal1", 791.320, 177.180], ["TopMetal1", 791.320, 227.180], ["TopMetal1", 791.320, 27.180], ["TopMetal1", 791.320, 277.180],
    ["TopMetal1", 791.320, 327.180], ["TopMetal1", 791.320, 377.180], ["TopMetal1", 791.320, 427.180], ["TopMetal1", 791.320, 477.180],
    ["TopMetal1", 791.320, 527.180], ["TopMetal1", 791.320, 577.180], ["TopMetal1", 791.320, 627.180], ["TopMetal1", 791.320, 677.180],
    ["TopMetal1", 791.320, 727.180], ["TopMetal1", 791.320, 77.180], ["TopMetal1", 791.320, 777.180], ["TopMetal1", 791.320, 827.180],
    ["TopMetal1", 791.320, 877.180], ["TopMetal1", 791.320, 927.180], ["TopMetal1", 791.320, 977.180], ["TopMetal1", 841.320, 1027.180],
    ["TopMetal1", 841.320, 1077.180], ["TopMetal1", 841.320, 1127.180], ["TopMetal1", 841.320, 1177.180], ["TopMetal1", 841.320, 1227.180],
    ["TopMetal1", 841.320, 127.180], ["TopMetal1", 841.320, 1277.180], ["TopMetal1", 841.320, 1327.180], ["TopMetal1", 841.320, 1377.180],
    ["TopMetal1", 841.320, 1427.180], ["TopMetal1", 841.320, 177.180], ["TopMetal1", 841.320, 227.180], ["TopMetal1", 841.320, 27.180],
    ["TopMetal1", 841.320, 277.180], ["TopMetal1", 841.320, 327.180], ["TopMetal1", 841.320, 377.180], ["TopMetal1", 841.320, 427.180],
    ["TopMetal1", 841.320, 477.180], ["TopMetal1", 841.320, 527.180], ["TopMetal1", 841.320, 577.180], ["TopMetal1", 841.320, 627.180],
    ["TopMetal1", 841.320, 677.180], ["TopMetal1", 841.320, 727.180], ["TopMetal1", 841.320, 77.180], ["TopMetal1", 841.320, 777.180],
    ["TopMetal1", 841.320, 827.180], ["TopMetal1", 841.320, 877.180], ["TopMetal1", 841.320, 927.180], ["TopMetal1", 841.320, 977.180],
    ["TopMetal1", 91.320, 1027.180], ["TopMetal1", 91.320, 1077.180], ["TopMetal1", 91.320, 1127.180], ["TopMetal1", 91.320, 1177.180],
    ["TopMetal1", 91.320, 1227.180], ["TopMetal1", 91.320, 127.180], ["TopMetal1", 91.320, 1277.180], ["TopMetal1", 91.320, 1327.180],
    ["TopMetal1", 91.320, 1377.180], ["TopMetal1", 91.320, 1427.180], ["TopMetal1", 91.320, 177.180], ["TopMetal1", 91.320, 227.180],
    ["TopMetal1", 91.320, 27.180], ["TopMetal1", 91.320, 277.180], ["TopMetal1", 91.320, 327.180], ["TopMetal1", 91.320, 377.180],
    ["TopMetal1", 91.320, 427.180], ["TopMetal1", 91.320, 477.180], ["TopMetal1", 91.320, 527.180], ["TopMetal1", 91.320, 577.180],
    ["TopMetal1", 91.320, 627.180], ["TopMetal1", 91.320, 677.180], ["TopMetal1", 91.320, 727.180], ["TopMetal1", 91.320, 77.180],
    ["TopMetal1", 91.320, 777.180], ["TopMetal1", 91.320, 827.180], ["TopMetal1", 91.320, 877.180], ["TopMetal1", 91.320, 927.180],
    ["TopMetal1", 91.320, 977.180]
]
sources.VSS = [
    ["TopMetal1", 116.320, 1002.180], ["TopMetal1", 116.320, 102.180], ["TopMetal1", 116.320, 1052.180], ["TopMetal1", 116.320, 1102.180],
    ["TopMetal1", 116.320, 1152.180], ["TopMetal1", 116.320, 1202.180], ["TopMetal1", 116.320, 1252.180], ["TopMetal1", 116.320, 1302.180],
    ["TopMetal1", 116.320, 1352.180], ["TopMetal1", 116.320, 1402.180], ["TopMetal1", 116.320, 1452.180], ["TopMetal1", 116.320, 152.180],
    ["TopMetal1", 116.320, 202.180], ["TopMetal1", 116.320, 252.180], ["TopMetal1", 116.320, 302.180], ["TopMetal1", 116.320, 352.180],
    ["TopMetal1", 116.320, 402.180], ["TopMetal1", 116.320, 452.180], ["TopMetal1", 116.320, 502.180], ["TopMetal1", 116.320, 52.180],
    ["TopMetal1", 116.320, 552.180], ["TopMetal1", 116.320, 602.180], ["TopMetal1", 116.320, 652.180], ["TopMetal1", 116.320, 702.180],
    ["TopMetal1", 116.320, 752.180], ["TopMetal1", 116.320, 8.510], ["TopMetal1", 116.320, 802.180], ["TopMetal1", 116.320, 852.180],
    ["TopMetal1", 116.320, 902.180], ["TopMetal1", 116.320, 952.180], ["TopMetal1", 16.320, 1002.180], ["TopMetal1", 16.320, 102.180],
    ["TopMetal1", 16.320, 1052.180], ["TopMetal1", 16.320, 1102.180], ["TopMetal1", 16.320, 1152.180], ["TopMetal1", 16.320, 1202.180],
    ["TopMetal1", 16.320, 1252.180], ["TopMetal1", 16.320, 1302.180], ["TopMetal1", 16.320, 1352.180], ["TopMetal1", 16.320, 1402.180],
    ["TopMetal1", 16.320, 1452.180], ["TopMetal1", 16.320, 152.180], ["TopMetal1", 16.320, 202.180], ["TopMetal1", 16.320, 252.180],
    ["TopMetal1", 16.320, 302.180], ["TopMetal1", 16.320, 352.180], ["TopMetal1", 16.320, 402.180], ["TopMetal1", 16.320, 452.180],
    ["TopMetal1", 16.320, 502.180], ["TopMetal1", 16.320, 52.180], ["TopMetal1", 16.320, 552.180], ["TopMetal1", 16.320, 602.180],
    ["TopMetal1", 16.320, 652.180], ["TopMetal1", 16.320, 702.180], ["TopMetal1", 16.320, 752.180], ["TopMetal1", 16.320, 8.510],
    ["TopMetal1", 16.320, 802.180], ["TopMetal1", 16.320, 852.180], ["TopMetal1", 16.320, 902.180], ["TopMetal1", 16.320, 952.180],
    ["TopMetal1", 166.320, 1002.180], ["TopMetal1", 166.320, 102.180], ["TopMetal1", 166.320, 1052.180], ["TopMetal1", 166.320, 1102.180],
    ["TopMetal1", 166.320, 1152.180], ["TopMetal1", 166.320, 1202.180], ["TopMetal1", 166.320, 1252.180], ["TopMetal1", 166.320, 1302.180],
    ["TopMetal1", 166.320, 1352.180], ["TopMetal1", 166.320, 1402.180], ["TopMetal1", 166.320, 1452.180], ["TopMetal1", 166.320, 152.180],
    ["TopMetal1", 166.320, 202.180], ["TopMetal1", 166.320, 252.180], ["TopMetal1", 166.320, 302.180], ["TopMetal1", 166.320, 352.180],
    ["TopMetal1", 166.320, 402.180], ["TopMetal1", 166.320, 452.180], ["TopMetal1", 166.320, 502.180], ["TopMetal1", 166.320, 52.180],
    ["TopMetal1", 166.320, 552.180], ["TopMetal1", 166.320, 602.180], ["TopMetal1", 166.320, 652.180], ["TopMetal1", 166.320, 702.180],
    ["TopMetal1", 166.320, 752.180], ["TopMetal1", 166.320, 8.510], ["TopMetal1", 166.320, 802.180], ["TopMetal1", 166.320, 852.180],
    ["TopMetal1", 166.320, 902.180], ["TopMetal1", 166.320, 952.180], ["TopMetal1", 216.320, 1002.180], ["TopMetal1", 216.320, 102.180],
    ["TopMetal1", 216.320, 1052.180], ["TopMetal1", 216.320, 1102.180], ["TopMetal1", 216.320, 1152.180], ["TopMetal1", 216.320, 1202.180],
    ["TopMetal1", 216.320, 1252.180], ["TopMetal1", 216.320, 1302.180], ["TopMetal1", 216.320, 1352.180], ["TopMetal1", 216.320, 1402.180],
    ["TopMetal1", 216.320, 1452.180], ["TopMetal1", 216.320, 152.180], ["TopMetal1", 216.320, 202.180], ["TopMetal1", 216.320, 252.180],
    ["TopMetal1", 216.320, 302.180], ["TopMetal1", 216.320, 352.180], ["TopMetal1", 216.320, 402.180], ["TopMetal1", 216.320, 452.180],
    ["TopMetal1", 216.320, 502.180], ["TopMetal1", 216.320, 52.180], ["TopMetal1", 216.320, 552.180], ["TopMetal1", 216.320, 602.180],
    ["TopMetal1", 216.320, 652.180], ["TopMetal1", 216.320, 702.180], ["TopMetal1", 216.320, 752.180], ["TopMetal1", 216.320, 8.510],
    ["TopMetal1", 216.320, 802.180], ["TopMetal1", 216.320, 852.180], ["TopMetal1", 216.320, 902.180], ["TopMetal1", 216.320, 952.180],
    ["TopMetal1", 266.320, 1002.180], ["TopMetal1", 266.320, 102.180], ["TopMetal1", 266.320, 1052.180], ["TopMetal1", 266.320, 1102.180],
    ["TopMetal1", 266.320, 1152.180], ["TopMetal1", 266.320, 1202.180], ["TopMetal1", 266.320, 1252.180], ["TopMetal1", 266.320, 1302.180],
    ["TopMetal1", 266.320, 1352.180], ["TopMetal1", 266.320, 1402.180], ["TopMetal1", 266.320, 1452.180], ["TopMetal1", 266.320, 152.180],
    ["TopMetal1", 266.320, 202.180], ["TopMetal1", 266.320, 252.180], ["TopMetal1", 266.320, 302.180], ["TopMetal1", 266.320, 352.180],
    ["TopMetal1", 266.320, 402.180], ["TopMetal1", 266.320, 452.180], ["TopMetal1", 266.320, 502.180], ["TopMetal1", 266.320, 52.180],
    ["TopMetal1", 266.320, 552.180], ["TopMetal1", 266.320, 602.180], ["TopMetal1", 266.320, 652.180], ["TopMetal1", 266.320, 702.180],
    ["TopMetal1", 266.320, 752.180], ["TopMetal1", 266.320, 8.510], ["TopMetal1", 266.320, 802.180], ["TopMetal1", 266.320, 852.180],
    ["TopMetal1", 266.320, 902.180], ["TopMetal1", 266.320, 952.180], ["TopMetal1", 316.320, 1002.180], ["TopMetal1", 316.320, 102.180],
    ["TopMetal1", 316.320, 1052.180], ["TopMetal1", 316.320, 1102.180], ["TopMetal1", 316.320, 1152.180], ["TopMetal1", 316.320, 1202.180],
    ["TopMetal1", 316.320, 1252.180], ["TopMetal1", 316.320, 1302.180], ["TopMetal1", 316.320, 1352.180], ["TopMetal1", 316.320, 1402.180],
    ["TopMetal1", 316.320, 1452.180], ["TopMetal1", 316.320, 152.180], ["TopMetal1", 316.320, 202.180], ["TopMetal1", 316.320, 252.180],
    ["TopMetal1", 316.320, 302.180], ["TopMetal1", 316.320, 352.180], ["TopMetal1", 316.320, 402.180], ["TopMetal1", 316.320, 452.180],
    ["TopMetal1", 316.320, 502.180], ["TopMetal1", 316.320, 52.180], ["TopMetal1", 316.320, 552.180], ["TopMetal1", 316.320, 602.180],
    ["TopMetal1", 316.320, 652.180], ["TopMetal1", 316.320, 702.180], ["TopMetal1", 316.320, 752.180], ["TopMetal1", 316.320, 8.510],
    ["TopMetal1", 316.320, 802.180], ["TopMetal1", 316.320, 852.180], ["TopMetal1", 316.320, 902.180], ["TopMetal1", 316.320, 952.180],
    ["TopMetal1", 366.320, 1002.180], ["TopMetal1", 366.320, 102.180], ["TopMetal1", 366.320, 1052.180], ["TopMetal1", 366.320, 1102.180],
    ["TopMetal1", 366.320, 1152.180], ["TopMetal1", 366.320, 1202.180], ["TopMetal1", 366.320, 1252.180], ["TopMetal1", 366.320, 1302.180],
    ["TopMetal1", 366.320, 1352.180], ["TopMetal1", 366.320, 1402.180], ["TopMetal1", 366.320, 1452.180], ["TopMetal1", 366.320, 152.180],
    ["TopMetal1", 366.320, 202.180], ["TopMetal1", 366.320, 252.180], ["TopMetal1", 366.320, 302.180], ["TopMetal1", 366.320, 352.180],
    ["TopMetal1", 366.320, 402.180], ["TopMetal1", 366.320, 452.180], ["TopMetal1", 366.320, 502.180], ["TopMetal1", 366.320, 52.180],
    ["TopMetal1", 366.320, 552.180], ["TopMetal1", 366.320, 602.180], ["TopMetal1", 366.320, 652.180], ["TopMetal1", 366.320, 702.180],
    ["TopMetal1", 366.320, 752.180], ["TopMetal1", 366.320, 8.510], ["TopMetal1", 366.320, 802.180], ["TopMetal1", 366.320, 852.180],
    ["TopMetal1", 366.320, 902.180], ["TopMetal1", 366.320, 952.180], ["TopMetal1", 416.320, 1002.180], ["TopMetal1", 416.320, 102.180],
    ["TopMetal1", 416.320, 1052.180], ["TopMetal1", 416.320, 1102.180], ["TopMetal1", 416.320, 1152.180], ["TopMetal1", 416.320, 1202.180],
    ["TopMetal1", 416.320, 1252.180], ["TopMetal1", 416.320, 1302.180], ["TopMetal1", 416.320, 1352.180], ["TopMetal1", 416.320, 1402.180],
    ["TopMetal1", 416.320, 1452.180], ["TopMetal1", 416.320, 152.180], ["TopMetal1", 416.320, 202.180], ["TopMetal1", 416.320, 252.180],
    ["TopMetal1", 416.320, 302.180], ["TopMetal1", 416.320, 352.180], ["TopMetal1", 416.320, 402.180], ["TopMetal1", 416.320, 452.180],
    ["TopMetal1", 416.320, 502.180], ["TopMetal1", 416.320, 52.180], ["TopMetal1", 416.320, 552.180], ["TopMetal1", 416.320, 602.180],
    ["TopMetal1", 416.320, 652.180], ["TopMetal1", 416.320, 702.180], ["TopMetal1", 416.320, 752.180], ["TopMetal1", 416.320, 8.510],
    ["TopMetal1", 416.320, 802.180], ["TopMetal1", 416.320, 852.180], ["TopMetal1", 416.320, 902.180], ["TopMetal1", 416.320, 952.180],
    ["TopMetal1", 466.320, 1002.180], ["TopMetal1", 466.320, 102.180], ["TopMetal1", 466.320, 1052.180], ["TopMetal1", 466.320, 1102.180],
    ["TopMetal1", 466.320, 1152.180], ["TopMetal1", 466.320, 1202.180], ["TopMetal1", 466.320, 1252.180], ["TopMetal1", 466.320, 1302.180],
    ["TopMetal1", 466.320, 1352.180], ["TopMetal1", 466.320, 1402.180], ["TopMetal1", 466.320, 1452.180], ["TopMetal1", 466.320, 152.180],
    ["TopMetal1", 466.320, 202.180], ["TopMetal1", 466.320, 252.180], ["TopMetal1", 466.320, 302.180], ["TopMetal1", 466.320, 352.180],
    ["TopMetal1", 466.320, 402.180], ["TopMetal1", 466.320, 452.180], ["TopMetal1", 466.320, 502.180], ["TopMetal1", 466.320, 52.180],
    ["TopMetal1", 466.320, 552.180], ["TopMetal1", 466.320, 602.180], ["TopMetal1", 466.320, 652.180], ["TopMetal1", 466.320, 702.180],
    ["TopMetal1", 466.320, 752.180], ["TopMetal1", 466.320, 8.510], ["TopMetal1", 466.320, 802.180], ["TopMetal1", 466.320, 852.180],
    ["TopMetal1", 466.320, 902.180], ["TopMetal1", 466.320, 952.180], ["TopMetal1", 516.320, 1002.180], ["TopMetal1", 516.320, 102.180],
    ["TopMetal1", 516.320, 1052.180], ["TopMetal1", 516.320, 1102.180], ["TopMetal1", 516.320, 1152.180], ["TopMetal1", 516.320, 1202.180],
    ["TopMetal1", 516.320, 1252.180], ["TopMetal1", 516.320, 1302.180], ["TopMetal1", 516.320, 1352.180], ["TopMetal1", 516.320, 1402.180],
    ["TopMetal1", 516.320, 1452.180], ["TopMetal1", 516.320, 152.180], ["TopMetal1", 516.320, 202.180], ["TopMetal1", 516.320, 252.180],
    ["TopMetal1", 516.320, 302.180], ["TopMetal1", 516.320, 352.180], ["TopMetal1", 516.320, 402.180], ["TopMetal1", 516.320, 452.180],
    ["TopMetal1", 516.320, 502.180], ["TopMetal1", 516.320, 52.180], ["TopMetal1", 516.320, 552.180], ["TopMetal1", 516.320, 602.180],
    ["TopMetal1", 516.320, 652.180], ["TopMetal1", 516.320, 702.180], ["TopMetal1", 516.320, 752.180], ["TopMetal1", 516.320, 8.510],
    ["TopMetal1", 516.320, 802.180], ["TopMetal1", 516.320, 852.180], ["TopMetal1", 516.320, 902.180], ["TopMetal1", 516.320, 952.180],
    ["TopMetal1", 566.320, 1002.180], ["TopMetal1", 566.320, 102.180], ["TopMetal1", 566.320, 1052.180], ["TopMetal1", 566.320, 1102.180],
    ["TopMetal1", 566.320, 1152.180], ["TopMetal1", 566.320, 1202.180], ["TopMetal1", 566.320, 1252.180], ["TopMetal1", 566.320, 1302.180],
    ["TopMetal1", 566.320, 1352.180], ["TopMetal1", 566.320, 1402.180], ["TopMetal1", 566.320, 1452.180], ["TopMetal1", 566.320, 152.180],
    ["TopMetal1", 566.320, 202.180], ["TopMetal1", 566.320, 252.180], ["TopMetal1", 566.320, 302.180], ["TopMetal1", 566.320, 352.180],
    ["TopMetal1", 566.320, 402.180], ["TopMetal1", 566.320, 452.180], ["TopMetal1", 566.320, 502.180], ["TopMetal1", 566.320, 52.180],
    ["TopMetal1", 566.320, 552.180], ["TopMetal1", 566.320, 602.180], ["TopMetal1", 566.320, 652.180], ["TopMetal1", 566.320, 702.180],
    ["TopMetal1", 566.320, 752.180], ["TopMetal1", 566.320, 8.510], ["TopMetal1", 566.320, 802.180], ["TopMetal1", 566.320, 852.180],
    ["TopMetal1", 566.320, 902.180], ["TopMetal1", 566.320, 952.180], ["TopMetal1", 616.320, 1002.180], ["TopMetal1", 616.320, 102.180],
    ["TopMetal1", 616.320, 1052.180], ["TopMetal1", 616.320, 1102.180], ["TopMetal1", 616.320, 1152.180], ["TopMetal1", 616.320, 1202.180],
    ["TopMetal1", 616.320, 1252.180], ["TopMetal1", 616.320, 1302.180], ["TopMetal1", 616.320, 1352.180], ["TopMetal1", 616.320, 1402.180],
    ["TopMetal1", 616.320, 1452.180], ["TopMetal1", 616.320, 152.180], ["TopMetal1", 616.320, 202.180], ["TopMetal1", 616.320, 252.180],
    ["TopMetal1", 616.320, 302.180], ["TopMetal1", 616.320, 352.180], ["TopMetal1", 616.320, 402.180], ["TopMetal1", 616.320, 452.180],
    ["TopMetal1", 616.320, 502.180], ["TopMetal1", 616.320, 52.180], ["TopMetal1", 616.320, 552.180], ["TopMetal1", 616.320, 602.180],
    ["TopMetal1", 616.320, 652.180], ["TopMetal1", 616.320, 702.180], ["TopMetal1", 616.320, 752.180], ["TopMetal1", 616.320, 8.510],
    ["TopMetal1", 616.320, 802.180], ["TopMetal1", 616.320, 852.180], ["TopMetal1", 616.320, 902.180], ["TopMetal1", 616.320, 952.180],
    ["TopMetal1", 66.320, 1002.180], ["TopMetal1", 66.320, 102.180], ["TopMetal1", 66.320, 1052.180], ["TopMetal1", 66.320, 1102.180],
    ["TopMetal1", 66.320, 1152.180], ["TopMetal1", 66.320, 1202.180], ["TopMetal1", 66.320, 1252.180], ["TopMetal1", 66.320, 1302.180],
    ["TopMetal1", 66.320, 1352.180], ["TopMetal1", 66.320, 1402.180], ["TopMetal1", 66.320, 1452.180], ["TopMetal1", 66.320, 152.180],
    ["TopMetal1", 66.320, 202.180], ["TopMetal1", 66.320, 252.180], ["TopMetal1", 66.320, 302.180], ["TopMetal1", 66.320, 352.180],
    ["TopMetal1", 66.320, 402.180], ["TopMetal1", 66.320, 452.180], ["TopMetal1", 66.320, 502.180], ["TopMetal1", 66.320, 52.180],
    ["TopMetal1", 66.320, 552.180], ["TopMetal1", 66.320, 602.180], ["TopMetal1", 66.320, 652.180], ["TopMetal1", 66.320, 702.180],
    ["TopMetal1", 66.320, 752.180], ["TopMetal1", 66.320, 8.510], ["TopMetal1", 66.320, 802.180], ["TopMetal1", 66.320, 852.180],
    ["TopMetal1", 66.320, 902.180], ["TopMetal1", 66.320, 952.180], ["TopMetal1", 666.320, 1002.180], ["TopMetal1", 666.320, 102.180],
    ["TopMetal1", 666.320, 1052.180], ["TopMetal1", 666.320, 1102.180], ["TopMetal1", 666.320, 1152.180], ["TopMetal1", 666.320, 1202.180],
    ["TopMetal1", 666.320, 1252.180], ["TopMetal1", 666.320, 1302.180], ["TopMetal1", 666.320, 1352.180], ["TopMetal1", 666.320, 1402.180],
    ["TopMetal1", 666.320, 1452.180], ["TopMetal1", 666.320, 152.180], ["TopMetal1", 666.320, 202.180], ["TopMetal1", 666.320, 252.180],
    ["TopMetal1", 666.320, 302.180], ["TopMetal1", 666.320, 352.180], ["TopMetal1", 666.320, 402.180], ["TopMetal1", 666.320, 452.180],
    ["TopMetal1", 666.320, 502.180], ["TopMetal1", 666.320, 52.180], ["TopMetal1", 666.320, 552.180], ["TopMetal1", 666.320, 602.180],
    ["TopMetal1", 666.320, 652.180], ["TopMetal1", 666.320, 702.180], ["TopMetal1", 666.320, 752.180], ["TopMetal1", 666.320, 8.510],
    ["TopMetal1", 666.320, 802.180], ["TopMetal1", 666.320, 852.180], ["TopMetal1", 666.320, 902.180], ["TopMetal1", 666.320, 952.180],
    ["TopMetal1", 716.320, 1002.180], ["TopMetal1", 716.320, 102.180], ["TopMetal1", 716.320, 1052.180], ["TopMetal1", 716.320, 1102.180],
    ["TopMetal1", 716.320, 1152.180], ["TopMetal1", 716.320, 1202.180], ["TopMetal1", 716.320, 1252.180], ["TopMetal1", 716.320, 1302.180],
    ["TopMetal1", 716.320, 1352.180], ["TopMetal1", 716.320, 1402.180], ["TopMetal1", 716.320, 1452.180], ["TopMetal1", 716.320, 152.180],
    ["TopMetal1", 716.320, 202.180], ["TopMetal1", 716.320, 252.180], ["TopMetal1", 716.320, 302.180], ["TopMetal1", 716.320, 352.180],
    ["TopMetal1", 716.320, 402.180], ["TopMetal1", 716.320, 452.180], ["TopMetal1", 716.320, 502.180], ["TopMetal1", 716.320, 52.180],
    ["TopMetal1", 716.320, 552.180], ["TopMetal1", 716.320, 602.180], ["TopMetal1", 716.320, 652.180], ["TopMetal1", 716.320, 702.180],
    ["TopMetal1", 716.320, 752.180], ["TopMetal1", 716.320, 8.510], ["TopMetal1", 716.320, 802.180], ["TopMetal1", 716.320, 852.180],
    ["TopMetal1", 716.320, 902.180], ["TopMetal1", 716.320, 952.180], ["TopMetal1", 766.320, 1002.180], ["TopMetal1", 766.320, 102.180],
    ["TopMetal1", 766.320, 1052.180], ["TopMetal1", 766.320, 1102.180], ["TopMetal1", 766.320, 1152.180], ["TopMetal1", 766.320, 1202.180],
    ["TopMetal1", 766.320, 1252.180], ["TopMetal1", 766.320, 1302.180], ["TopMetal1", 766.320, 1352.180], ["TopMetal1", 766.320, 1402.180],
    ["TopMetal1", 766.320, 1452.180], ["TopMetal1", 766.320, 152.180], ["TopMetal1", 766.320, 202.180], ["TopMetal1", 766.320, 252.180],
    ["TopMetal1", 766.320, 302.180], ["TopMetal1", 766.320, 352.180], ["TopMetal1", 766.320, 402.180], ["TopMetal1", 766.320, 452.180],
    ["TopMetal1", 766.320, 502.180], ["TopMetal1", 766.320, 52.180], ["TopMetal1", 766.320, 552.180], ["TopMetal1", 766.320, 602.180],
    ["TopMetal1", 766.320, 652.180], ["TopMetal1", 766.320, 702.180], ["TopMetal1", 766.320, 752.180], ["TopMetal1", 766.320, 8.510],
    ["TopMetal1", 766.320, 802.180], ["TopMetal1", 766.320, 852.180], ["TopMetal1", 766.320, 902.180], ["TopMetal1", 766.320, 952.180],
    ["TopMetal1", 816.320, 1002.180], ["TopMetal1", 816.320, 102.180], ["TopMetal1", 816.320, 1052.180], ["TopMetal1", 816.320, 1102.180],
    ["TopMetal1", 816.320, 1152.180], ["TopMetal1", 816.320, 1202.180], ["TopMetal1", 816.320, 1252.180], ["TopMetal1", 816.320, 1302.180],
    ["TopMetal1", 816.320, 1352.180], ["TopMetal1", 816.320, 1402.180], ["TopMetal1", 816.320, 1452.180], ["TopMetal1", 816.320, 152.180],
    ["TopMetal1", 816.320, 202.180], ["TopMetal1", 816.320, 252.180], ["TopMetal1", 816.320, 302.180], ["TopMetal1", 816.320, 352.180],
    ["TopMetal1", 816.320, 402.180], ["TopMetal1", 816.320, 452.180], ["TopMetal1", 816.320, 502.180], ["TopMetal1", 816.320, 52.180],
    ["TopMetal1", 816.320, 552.180], ["TopMetal1", 816.320, 602.180], ["TopMetal1", 816.320, 652.180], ["TopMetal1", 816.320, 702.180],
    ["TopMetal1", 816.320, 752.180], ["TopMetal1", 816.320, 8.305], ["TopMetal1", 816.320, 802.180], ["TopMetal1", 816.320, 852.180],
    ["TopMetal1", 816.320, 902.180], ["TopMetal1", 816.320, 952.180], ["TopMetal1", 866.320, 1002.180], ["TopMetal1", 866.320, 102.180],
    ["TopMetal1", 866.320, 1052.180], ["TopMetal1", 866.320, 1102.180], ["TopMetal1", 866.320, 1152.180], ["TopMetal1", 866.320, 1202.180],
    ["TopMetal1", 866.320, 1252.180], ["TopMetal1", 866.320, 1302.180], ["TopMetal1", 866.320, 1352.180], ["TopMetal1", 866.320, 1402.180],
    ["TopMetal1", 866.320, 1452.180], ["TopMetal1", 866.320, 152.180], ["TopMetal1", 866.320, 202.180], ["TopMetal1", 866.320, 252.180],
    ["TopMetal1", 866.320, 302.180], ["TopMetal1", 866.320, 352.180], ["TopMetal1", 866.320, 402.180], ["TopMetal1", 866.320, 452.180],
    ["TopMetal1", 866.320, 502.180], ["TopMetal1", 866.320, 52.180], ["TopMetal1", 866.320, 552.180], ["TopMetal1", 866.320, 602.180],
    ["TopMetal1", 866.320, 652.180], ["TopMetal1", 866.320, 702.180], ["TopMetal1", 866.320, 752.180], ["TopMetal1", 866.320, 8.305],
    ["TopMetal1", 866.320, 802.180], ["TopMetal1", 866.320, 852.180], ["TopMetal1", 866.320, 902.180], ["TopMetal1", 866.320, 952.180]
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
