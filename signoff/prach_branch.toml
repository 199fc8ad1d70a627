include = "signoff/prach_branch.limits.toml"
design = "designs/prach_branch.json"

[files]
synth = "build/prach_branch/synth.v"
def = "build/prach_branch/final.def"
gds = "build/prach_branch/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"


[power]
workload = "+test=workload +seed=1"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# the crossings of the top's TopMetal2 straps over this partition's TopMetal1 pins, which every copy shares
sources.VDD = [
    ["TopMetal1", 41.320, 11.560], ["TopMetal1", 91.320, 11.560], ["TopMetal1", 141.320, 11.560], ["TopMetal1", 191.320, 11.560],
    ["TopMetal1", 241.320, 11.560], ["TopMetal1", 291.320, 11.560], ["TopMetal1", 341.320, 11.560], ["TopMetal1", 391.320, 11.560],
    ["TopMetal1", 441.320, 11.560], ["TopMetal1", 491.320, 11.560], ["TopMetal1", 541.320, 11.560], ["TopMetal1", 591.320, 11.560],
    ["TopMetal1", 641.320, 11.560], ["TopMetal1", 691.320, 11.560], ["TopMetal1", 741.320, 11.560], ["TopMetal1", 791.320, 11.560],
    ["TopMetal1", 841.320, 11.560], ["TopMetal1", 41.320, 58.280], ["TopMetal1", 91.320, 58.280], ["TopMetal1", 141.320, 58.280],
    ["TopMetal1", 191.320, 58.280], ["TopMetal1", 241.320, 58.280], ["TopMetal1", 291.320, 58.280], ["TopMetal1", 341.320, 58.280],
    ["TopMetal1", 391.320, 58.280], ["TopMetal1", 441.320, 58.280], ["TopMetal1", 491.320, 58.280], ["TopMetal1", 541.320, 58.280],
    ["TopMetal1", 591.320, 58.280], ["TopMetal1", 641.320, 58.280], ["TopMetal1", 691.320, 58.280], ["TopMetal1", 741.320, 58.280],
    ["TopMetal1", 791.320, 58.280], ["TopMetal1", 841.320, 58.280], ["TopMetal1", 41.320, 108.280], ["TopMetal1", 91.320, 108.280],
    ["TopMetal1", 141.320, 108.280], ["TopMetal1", 191.320, 108.280], ["TopMetal1", 241.320, 108.280], ["TopMetal1", 291.320, 108.280],
    ["TopMetal1", 341.320, 108.280], ["TopMetal1", 391.320, 108.280], ["TopMetal1", 441.320, 108.280], ["TopMetal1", 491.320, 108.280],
    ["TopMetal1", 541.320, 108.280], ["TopMetal1", 591.320, 108.280], ["TopMetal1", 641.320, 108.280], ["TopMetal1", 691.320, 108.280],
    ["TopMetal1", 741.320, 108.280], ["TopMetal1", 791.320, 108.280], ["TopMetal1", 841.320, 108.280], ["TopMetal1", 41.320, 158.280],
    ["TopMetal1", 91.320, 158.280], ["TopMetal1", 141.320, 158.280], ["TopMetal1", 191.320, 158.280], ["TopMetal1", 241.320, 158.280],
    ["TopMetal1", 291.320, 158.280], ["TopMetal1", 341.320, 158.280], ["TopMetal1", 391.320, 158.280], ["TopMetal1", 441.320, 158.280],
    ["TopMetal1", 491.320, 158.280], ["TopMetal1", 541.320, 158.280], ["TopMetal1", 591.320, 158.280], ["TopMetal1", 641.320, 158.280],
    ["TopMetal1", 691.320, 158.280], ["TopMetal1", 741.320, 158.280], ["TopMetal1", 791.320, 158.280], ["TopMetal1", 841.320, 158.280],
    ["TopMetal1", 41.320, 208.280], ["TopMetal1", 91.320, 208.280], ["TopMetal1", 141.320, 208.280], ["TopMetal1", 191.320, 208.280],
    ["TopMetal1", 241.320, 208.280], ["TopMetal1", 291.320, 208.280], ["TopMetal1", 341.320, 208.280], ["TopMetal1", 391.320, 208.280],
    ["TopMetal1", 441.320, 208.280], ["TopMetal1", 491.320, 208.280], ["TopMetal1", 541.320, 208.280], ["TopMetal1", 591.320, 208.280],
    ["TopMetal1", 641.320, 208.280], ["TopMetal1", 691.320, 208.280], ["TopMetal1", 741.320, 208.280], ["TopMetal1", 791.320, 208.280],
    ["TopMetal1", 841.320, 208.280], ["TopMetal1", 41.320, 258.280], ["TopMetal1", 91.320, 258.280], ["TopMetal1", 141.320, 258.280],
    ["TopMetal1", 191.320, 258.280], ["TopMetal1", 241.320, 258.280], ["TopMetal1", 291.320, 258.280], ["TopMetal1", 341.320, 258.280],
    ["TopMetal1", 391.320, 258.280], ["TopMetal1", 441.320, 258.280], ["TopMetal1", 491.320, 258.280], ["TopMetal1", 541.320, 258.280],
    ["TopMetal1", 591.320, 258.280], ["TopMetal1", 641.320, 258.280], ["TopMetal1", 691.320, 258.280], ["TopMetal1", 741.320, 258.280],
    ["TopMetal1", 791.320, 258.280], ["TopMetal1", 841.320, 258.280], ["TopMetal1", 41.320, 308.280], ["TopMetal1", 91.320, 308.280],
    ["TopMetal1", 141.320, 308.280], ["TopMetal1", 191.320, 308.280], ["TopMetal1", 241.320, 308.280], ["TopMetal1", 291.320, 308.280],
    ["TopMetal1", 341.320, 308.280], ["TopMetal1", 391.320, 308.280], ["TopMetal1", 441.320, 308.280], ["TopMetal1", 491.320, 308.280],
    ["TopMetal1", 541.320, 308.280], ["TopMetal1", 591.320, 308.280], ["TopMetal1", 641.320, 308.280], ["TopMetal1", 691.320, 308.280],
    ["TopMetal1", 741.320, 308.280], ["TopMetal1", 791.320, 308.280], ["TopMetal1", 841.320, 308.280], ["TopMetal1", 41.320, 358.280],
    ["TopMetal1", 91.320, 358.280], ["TopMetal1", 141.320, 358.280], ["TopMetal1", 191.320, 358.280], ["TopMetal1", 241.320, 358.280],
    ["TopMetal1", 291.320, 358.280], ["TopMetal1", 341.320, 358.280], ["TopMetal1", 391.320, 358.280], ["TopMetal1", 441.320, 358.280],
    ["TopMetal1", 491.320, 358.280], ["TopMetal1", 541.320, 358.280], ["TopMetal1", 591.320, 358.280], ["TopMetal1", 641.320, 358.280],
    ["TopMetal1", 691.320, 358.280], ["TopMetal1", 741.320, 358.280], ["TopMetal1", 791.320, 358.280], ["TopMetal1", 841.320, 358.280],
    ["TopMetal1", 41.320, 408.280], ["TopMetal1", 91.320, 408.280], ["TopMetal1", 141.320, 408.280], ["TopMetal1", 191.320, 408.280],
    ["TopMetal1", 241.320, 408.280], ["TopMetal1", 291.320, 408.280], ["TopMetal1", 341.320, 408.280], ["TopMetal1", 391.320, 408.280],
    ["TopMetal1", 441.320, 408.280], ["TopMetal1", 491.320, 408.280], ["TopMetal1", 541.320, 408.280], ["TopMetal1", 591.320, 408.280],
    ["TopMetal1", 641.320, 408.280], ["TopMetal1", 691.320, 408.280], ["TopMetal1", 741.320, 408.280], ["TopMetal1", 791.320, 408.280],
    ["TopMetal1", 841.320, 408.280], ["TopMetal1", 41.320, 458.280], ["TopMetal1", 91.320, 458.280], ["TopMetal1", 141.320, 458.280],
    ["TopMetal1", 191.320, 458.280], ["TopMetal1", 241.320, 458.280], ["TopMetal1", 291.320, 458.280], ["TopMetal1", 341.320, 458.280],
    ["TopMetal1", 391.320, 458.280], ["TopMetal1", 441.320, 458.280], ["TopMetal1", 491.320, 458.280], ["TopMetal1", 541.320, 458.280],
    ["TopMetal1", 591.320, 458.280], ["TopMetal1", 641.320, 458.280], ["TopMetal1", 691.320, 458.280], ["TopMetal1", 741.320, 458.280],
    ["TopMetal1", 791.320, 458.280], ["TopMetal1", 841.320, 458.280], ["TopMetal1", 41.320, 508.280], ["TopMetal1", 91.320, 508.280],
    ["TopMetal1", 141.320, 508.280], ["TopMetal1", 191.320, 508.280], ["TopMetal1", 241.320, 508.280], ["TopMetal1", 291.320, 508.280],
    ["TopMetal1", 341.320, 508.280], ["TopMetal1", 391.320, 508.280], ["TopMetal1", 441.320, 508.280], ["TopMetal1", 491.320, 508.280],
    ["TopMetal1", 541.320, 508.280], ["TopMetal1", 591.320, 508.280], ["TopMetal1", 641.320, 508.280], ["TopMetal1", 691.320, 508.280],
    ["TopMetal1", 741.320, 508.280], ["TopMetal1", 791.320, 508.280], ["TopMetal1", 841.320, 508.280], ["TopMetal1", 41.320, 558.280],
    ["TopMetal1", 91.320, 558.280], ["TopMetal1", 141.320, 558.280], ["TopMetal1", 191.320, 558.280], ["TopMetal1", 241.320, 558.280],
    ["TopMetal1", 291.320, 558.280], ["TopMetal1", 341.320, 558.280], ["TopMetal1", 391.320, 558.280], ["TopMetal1", 441.320, 558.280],
    ["TopMetal1", 491.320, 558.280], ["TopMetal1", 541.320, 558.280], ["TopMetal1", 591.320, 558.280], ["TopMetal1", 641.320, 558.280],
    ["TopMetal1", 691.320, 558.280], ["TopMetal1", 741.320, 558.280], ["TopMetal1", 791.320, 558.280], ["TopMetal1", 841.320, 558.280],
    ["TopMetal1", 41.320, 608.280], ["TopMetal1", 91.320, 608.280], ["TopMetal1", 141.320, 608.280], ["TopMetal1", 191.320, 608.280],
    ["TopMetal1", 241.320, 608.280], ["TopMetal1", 291.320, 608.280], ["TopMetal1", 341.320, 608.280], ["TopMetal1", 391.320, 608.280],
    ["TopMetal1", 441.320, 608.280], ["TopMetal1", 491.320, 608.280], ["TopMetal1", 541.320, 608.280], ["TopMetal1", 591.320, 608.280],
    ["TopMetal1", 641.320, 608.280], ["TopMetal1", 691.320, 608.280], ["TopMetal1", 741.320, 608.280], ["TopMetal1", 791.320, 608.280],
    ["TopMetal1", 841.320, 608.280], ["TopMetal1", 41.320, 658.280], ["TopMetal1", 91.320, 658.280], ["TopMetal1", 141.320, 658.280],
    ["TopMetal1", 191.320, 658.280], ["TopMetal1", 241.320, 658.280], ["TopMetal1", 291.320, 658.280], ["TopMetal1", 341.320, 658.280],
    ["TopMetal1", 391.320, 658.280], ["TopMetal1", 441.320, 658.280], ["TopMetal1", 491.320, 658.280], ["TopMetal1", 541.320, 658.280],
    ["TopMetal1", 591.320, 658.280], ["TopMetal1", 641.320, 658.280], ["TopMetal1", 691.320, 658.280], ["TopMetal1", 741.320, 658.280],
    ["TopMetal1", 791.320, 658.280], ["TopMetal1", 841.320, 658.280], ["TopMetal1", 41.320, 708.280], ["TopMetal1", 91.320, 708.280],
    ["TopMetal1", 141.320, 708.280], ["TopMetal1", 191.320, 708.280], ["TopMetal1", 241.320, 708.280], ["TopMetal1", 291.320, 708.280],
    ["TopMetal1", 341.320, 708.280], ["TopMetal1", 391.320, 708.280], ["TopMetal1", 441.320, 708.280], ["TopMetal1", 491.320, 708.280],
    ["TopMetal1", 541.320, 708.280], ["TopMetal1", 591.320, 708.280], ["TopMetal1", 641.320, 708.280], ["TopMetal1", 691.320, 708.280],
    ["TopMetal1", 741.320, 708.280], ["TopMetal1", 791.320, 708.280], ["TopMetal1", 841.320, 708.280], ["TopMetal1", 41.320, 758.280],
    ["TopMetal1", 91.320, 758.280], ["TopMetal1", 141.320, 758.280], ["TopMetal1", 191.320, 758.280], ["TopMetal1", 241.320, 758.280],
    ["TopMetal1", 291.320, 758.280], ["TopMetal1", 341.320, 758.280], ["TopMetal1", 391.320, 758.280], ["TopMetal1", 441.320, 758.280],
    ["TopMetal1", 491.320, 758.280], ["TopMetal1", 541.320, 758.280], ["TopMetal1", 591.320, 758.280], ["TopMetal1", 641.320, 758.280],
    ["TopMetal1", 691.320, 758.280], ["TopMetal1", 741.320, 758.280], ["TopMetal1", 791.320, 758.280], ["TopMetal1", 841.320, 758.280],
    ["TopMetal1", 41.320, 808.280], ["TopMetal1", 91.320, 808.280], ["TopMetal1", 141.320, 808.280], ["TopMetal1", 191.320, 808.280],
    ["TopMetal1", 241.320, 808.280], ["TopMetal1", 291.320, 808.280], ["TopMetal1", 341.320, 808.280], ["TopMetal1", 391.320, 808.280],
    ["TopMetal1", 441.320, 808.280], ["TopMetal1", 491.320, 808.280], ["TopMetal1", 541.320, 808.280], ["TopMetal1", 591.320, 808.280],
    ["TopMetal1", 641.320, 808.280], ["TopMetal1", 691.320, 808.280], ["TopMetal1", 741.320, 808.280], ["TopMetal1", 791.320, 808.280],
    ["TopMetal1", 841.320, 808.280], ["TopMetal1", 41.320, 858.280], ["TopMetal1", 91.320, 858.280], ["TopMetal1", 141.320, 858.280],
    ["TopMetal1", 191.320, 858.280], ["TopMetal1", 241.320, 858.280], ["TopMetal1", 291.320, 858.280], ["TopMetal1", 341.320, 858.280],
    ["TopMetal1", 391.320, 858.280], ["TopMetal1", 441.320, 858.280], ["TopMetal1", 491.320, 858.280], ["TopMetal1", 541.320, 858.280],
    ["TopMetal1", 591.320, 858.280], ["TopMetal1", 641.320, 858.280], ["TopMetal1", 691.320, 858.280], ["TopMetal1", 741.320, 858.280],
    ["TopMetal1", 791.320, 858.280], ["TopMetal1", 841.320, 858.280], ["TopMetal1", 41.320, 908.280], ["TopMetal1", 91.320, 908.280],
    ["TopMetal1", 141.320, 908.280], ["TopMetal1", 191.320, 908.280], ["TopMetal1", 241.320, 908.280], ["TopMetal1", 291.320, 908.280],
    ["TopMetal1", 341.320, 908.280], ["TopMetal1", 391.320, 908.280], ["TopMetal1", 441.320, 908.280], ["TopMetal1", 491.320, 908.280],
    ["TopMetal1", 541.320, 908.280], ["TopMetal1", 591.320, 908.280], ["TopMetal1", 641.320, 908.280], ["TopMetal1", 691.320, 908.280],
    ["TopMetal1", 741.320, 908.280], ["TopMetal1", 791.320, 908.280], ["TopMetal1", 841.320, 908.280], ["TopMetal1", 41.320, 958.280],
    ["TopMetal1", 91.320, 958.280], ["TopMetal1", 141.320, 958.280], ["TopMetal1", 191.320, 958.280], ["TopMetal1", 241.320, 958.280],
    ["TopMetal1", 291.320, 958.280], ["TopMetal1", 341.320, 958.280], ["TopMetal1", 391.320, 958.280], ["TopMetal1", 441.320, 958.280],
    ["TopMetal1", 491.320, 958.280], ["TopMetal1", 541.320, 958.280], ["TopMetal1", 591.320, 958.280], ["TopMetal1", 641.320, 958.280],
    ["TopMetal1", 691.320, 958.280], ["TopMetal1", 741.320, 958.280], ["TopMetal1", 791.320, 958.280], ["TopMetal1", 841.320, 958.280],
    ["TopMetal1", 41.320, 1008.280], ["TopMetal1", 91.320, 1008.280], ["TopMetal1", 141.320, 1008.280], ["TopMetal1", 191.320, 1008.280],
    ["TopMetal1", 241.320, 1008.280], ["TopMetal1", 291.320, 1008.280], ["TopMetal1", 341.320, 1008.280], ["TopMetal1", 391.320, 1008.280],
    ["TopMetal1", 441.320, 1008.280], ["TopMetal1", 491.320, 1008.280], ["TopMetal1", 541.320, 1008.280], ["TopMetal1", 591.320, 1008.280],
    ["TopMetal1", 641.320, 1008.280], ["TopMetal1", 691.320, 1008.280], ["TopMetal1", 741.320, 1008.280], ["TopMetal1", 791.320, 1008.280],
    ["TopMetal1", 841.320, 1008.280], ["TopMetal1", 41.320, 1058.280], ["TopMetal1", 91.320, 1058.280], ["TopMetal1", 141.320, 1058.280],
    ["TopMetal1", 191.320, 1058.280], ["TopMetal1", 241.320, 1058.280], ["TopMetal1", 291.320, 1058.280], ["TopMetal1", 341.320, 1058.280],
    ["TopMetal1", 391.320, 1058.280], ["TopMetal1", 441.320, 1058.280], ["TopMetal1", 491.320, 1058.280], ["TopMetal1", 541.320, 1058.280],
    ["TopMetal1", 591.320, 1058.280], ["TopMetal1", 641.320, 1058.280], ["TopMetal1", 691.320, 1058.280], ["TopMetal1", 741.320, 1058.280],
    ["TopMetal1", 791.320, 1058.280], ["TopMetal1", 841.320, 1058.280], ["TopMetal1", 41.320, 1108.280], ["TopMetal1", 91.320, 1108.280],
    ["TopMetal1", 141.320, 1108.280], ["TopMetal1", 191.320, 1108.280], ["TopMetal1", 241.320, 1108.280], ["TopMetal1", 291.320, 1108.280],
    ["TopMetal1", 341.320, 1108.280], ["TopMetal1", 391.320, 1108.280], ["TopMetal1", 441.320, 1108.280], ["TopMetal1", 491.320, 1108.280],
    ["TopMetal1", 541.320, 1108.280], ["TopMetal1", 591.320, 1108.280], ["TopMetal1", 641.320, 1108.280], ["TopMetal1", 691.320, 1108.280],
    ["TopMetal1", 741.320, 1108.280], ["TopMetal1", 791.320, 1108.280], ["TopMetal1", 841.320, 1108.280], ["TopMetal1", 41.320, 1158.280],
    ["TopMetal1", 91.320, 1158.280], ["TopMetal1", 141.320, 1158.280], ["TopMetal1", 191.320, 1158.280], ["TopMetal1", 241.320, 1158.280],
    ["TopMetal1", 291.320, 1158.280], ["TopMetal1", 341.320, 1158.280], ["TopMetal1", 391.320, 1158.280], ["TopMetal1", 441.320, 1158.280],
    ["TopMetal1", 491.320, 1158.280], ["TopMetal1", 541.320, 1158.280], ["TopMetal1", 591.320, 1158.280], ["TopMetal1", 641.320, 1158.280],
    ["TopMetal1", 691.320, 1158.280], ["TopMetal1", 741.320, 1158.280], ["TopMetal1", 791.320, 1158.280], ["TopMetal1", 841.320, 1158.280],
    ["TopMetal1", 41.320, 1208.280], ["TopMetal1", 91.320, 1208.280], ["TopMetal1", 141.320, 1208.280], ["TopMetal1", 191.320, 1208.280],
    ["TopMetal1", 241.320, 1208.280], ["TopMetal1", 291.320, 1208.280], ["TopMetal1", 341.320, 1208.280], ["TopMetal1", 391.320, 1208.280],
    ["TopMetal1", 441.320, 1208.280], ["TopMetal1", 491.320, 1208.280], ["TopMetal1", 541.320, 1208.280], ["TopMetal1", 591.320, 1208.280],
    ["TopMetal1", 641.320, 1208.280], ["TopMetal1", 691.320, 1208.280], ["TopMetal1", 741.320, 1208.280], ["TopMetal1", 791.320, 1208.280],
    ["TopMetal1", 841.320, 1208.280], ["TopMetal1", 41.320, 1258.280], ["TopMetal1", 91.320, 1258.280], ["TopMetal1", 141.320, 1258.280],
    ["TopMetal1", 191.320, 1258.280], ["TopMetal1", 241.320, 1258.280], ["TopMetal1", 291.320, 1258.280], ["TopMetal1", 341.320, 1258.280],
    ["TopMetal1", 391.320, 1258.280], ["TopMetal1", 441.320, 1258.280], ["TopMetal1", 491.320, 1258.280], ["TopMetal1", 541.320, 1258.280],
    ["TopMetal1", 591.320, 1258.280], ["TopMetal1", 641.320, 1258.280], ["TopMetal1", 691.320, 1258.280], ["TopMetal1", 741.320, 1258.280],
    ["TopMetal1", 791.320, 1258.280], ["TopMetal1", 841.320, 1258.280], ["TopMetal1", 41.320, 1308.280], ["TopMetal1", 91.320, 1308.280],
    ["TopMetal1", 141.320, 1308.280], ["TopMetal1", 191.320, 1308.280], ["TopMetal1", 241.320, 1308.280], ["TopMetal1", 291.320, 1308.280],
    ["TopMetal1", 341.320, 1308.280], ["TopMetal1", 391.320, 1308.280], ["TopMetal1", 441.320, 1308.280], ["TopMetal1", 491.320, 1308.280],
    ["TopMetal1", 541.320, 1308.280], ["TopMetal1", 591.320, 1308.280], ["TopMetal1", 641.320, 1308.280], ["TopMetal1", 691.320, 1308.280],
    ["TopMetal1", 741.320, 1308.280], ["TopMetal1", 791.320, 1308.280], ["TopMetal1", 841.320, 1308.280], ["TopMetal1", 41.320, 1358.280],
    ["TopMetal1", 91.320, 1358.280], ["TopMetal1", 141.320, 1358.280], ["TopMetal1", 191.320, 1358.280], ["TopMetal1", 241.320, 1358.280],
    ["TopMetal1", 291.320, 1358.280], ["TopMetal1", 341.320, 1358.280], ["TopMetal1", 391.320, 1358.280], ["TopMetal1", 441.320, 1358.280],
    ["TopMetal1", 491.320, 1358.280], ["TopMetal1", 541.320, 1358.280], ["TopMetal1", 591.320, 1358.280], ["TopMetal1", 641.320, 1358.280],
    ["TopMetal1", 691.320, 1358.280], ["TopMetal1", 741.320, 1358.280], ["TopMetal1", 791.320, 1358.280], ["TopMetal1", 841.320, 1358.280],
    ["TopMetal1", 41.320, 1408.280], ["TopMetal1", 91.320, 1408.280], ["TopMetal1", 141.320, 1408.280], ["TopMetal1", 191.320, 1408.280],
    ["TopMetal1", 241.320, 1408.280], ["TopMetal1", 291.320, 1408.280], ["TopMetal1", 341.320, 1408.280], ["TopMetal1", 391.320, 1408.280],
    ["TopMetal1", 441.320, 1408.280], ["TopMetal1", 491.320, 1408.280], ["TopMetal1", 541.320, 1408.280], ["TopMetal1", 591.320, 1408.280],
    ["TopMetal1", 641.320, 1408.280], ["TopMetal1", 691.320, 1408.280], ["TopMetal1", 741.320, 1408.280], ["TopMetal1", 791.320, 1408.280],
    ["TopMetal1", 841.320, 1408.280], ["TopMetal1", 41.320, 1458.280], ["TopMetal1", 91.320, 1458.280], ["TopMetal1", 141.320, 1458.280],
    ["TopMetal1", 191.320, 1458.280], ["TopMetal1", 241.320, 1458.280], ["TopMetal1", 291.320, 1458.280], ["TopMetal1", 341.320, 1458.280],
    ["TopMetal1", 391.320, 1458.280], ["TopMetal1", 441.320, 1458.280], ["TopMetal1", 491.320, 1458.280], ["TopMetal1", 541.320, 1458.280],
    ["TopMetal1", 591.320, 1458.280], ["TopMetal1", 641.320, 1458.280], ["TopMetal1", 691.320, 1458.280], ["TopMetal1", 741.320, 1458.280],
    ["TopMetal1", 791.320, 1458.280], ["TopMetal1", 841.320, 1458.280],
]
sources.VSS = [
    ["TopMetal1", 16.320, 33.280], ["TopMetal1", 66.320, 33.280], ["TopMetal1", 116.320, 33.280], ["TopMetal1", 166.320, 33.280],
    ["TopMetal1", 216.320, 33.280], ["TopMetal1", 266.320, 33.280], ["TopMetal1", 316.320, 33.280], ["TopMetal1", 366.320, 33.280],
    ["TopMetal1", 416.320, 33.280], ["TopMetal1", 466.320, 33.280], ["TopMetal1", 516.320, 33.280], ["TopMetal1", 566.320, 33.280],
    ["TopMetal1", 616.320, 33.280], ["TopMetal1", 666.320, 33.280], ["TopMetal1", 716.320, 33.280], ["TopMetal1", 766.320, 33.280],
    ["TopMetal1", 816.320, 33.280], ["TopMetal1", 866.320, 33.280], ["TopMetal1", 16.320, 83.280], ["TopMetal1", 66.320, 83.280],
    ["TopMetal1", 116.320, 83.280], ["TopMetal1", 166.320, 83.280], ["TopMetal1", 216.320, 83.280], ["TopMetal1", 266.320, 83.280],
    ["TopMetal1", 316.320, 83.280], ["TopMetal1", 366.320, 83.280], ["TopMetal1", 416.320, 83.280], ["TopMetal1", 466.320, 83.280],
    ["TopMetal1", 516.320, 83.280], ["TopMetal1", 566.320, 83.280], ["TopMetal1", 616.320, 83.280], ["TopMetal1", 666.320, 83.280],
    ["TopMetal1", 716.320, 83.280], ["TopMetal1", 766.320, 83.280], ["TopMetal1", 816.320, 83.280], ["TopMetal1", 866.320, 83.280],
    ["TopMetal1", 16.320, 133.280], ["TopMetal1", 66.320, 133.280], ["TopMetal1", 116.320, 133.280], ["TopMetal1", 166.320, 133.280],
    ["TopMetal1", 216.320, 133.280], ["TopMetal1", 266.320, 133.280], ["TopMetal1", 316.320, 133.280], ["TopMetal1", 366.320, 133.280],
    ["TopMetal1", 416.320, 133.280], ["TopMetal1", 466.320, 133.280], ["TopMetal1", 516.320, 133.280], ["TopMetal1", 566.320, 133.280],
    ["TopMetal1", 616.320, 133.280], ["TopMetal1", 666.320, 133.280], ["TopMetal1", 716.320, 133.280], ["TopMetal1", 766.320, 133.280],
    ["TopMetal1", 816.320, 133.280], ["TopMetal1", 866.320, 133.280], ["TopMetal1", 16.320, 183.280], ["TopMetal1", 66.320, 183.280],
    ["TopMetal1", 116.320, 183.280], ["TopMetal1", 166.320, 183.280], ["TopMetal1", 216.320, 183.280], ["TopMetal1", 266.320, 183.280],
    ["TopMetal1", 316.320, 183.280], ["TopMetal1", 366.320, 183.280], ["TopMetal1", 416.320, 183.280], ["TopMetal1", 466.320, 183.280],
    ["TopMetal1", 516.320, 183.280], ["TopMetal1", 566.320, 183.280], ["TopMetal1", 616.320, 183.280], ["TopMetal1", 666.320, 183.280],
    ["TopMetal1", 716.320, 183.280], ["TopMetal1", 766.320, 183.280], ["TopMetal1", 816.320, 183.280], ["TopMetal1", 866.320, 183.280],
    ["TopMetal1", 16.320, 233.280], ["TopMetal1", 66.320, 233.280], ["TopMetal1", 116.320, 233.280], ["TopMetal1", 166.320, 233.280],
    ["TopMetal1", 216.320, 233.280], ["TopMetal1", 266.320, 233.280], ["TopMetal1", 316.320, 233.280], ["TopMetal1", 366.320, 233.280],
    ["TopMetal1", 416.320, 233.280], ["TopMetal1", 466.320, 233.280], ["TopMetal1", 516.320, 233.280], ["TopMetal1", 566.320, 233.280],
    ["TopMetal1", 616.320, 233.280], ["TopMetal1", 666.320, 233.280], ["TopMetal1", 716.320, 233.280], ["TopMetal1", 766.320, 233.280],
    ["TopMetal1", 816.320, 233.280], ["TopMetal1", 866.320, 233.280], ["TopMetal1", 16.320, 283.280], ["TopMetal1", 66.320, 283.280],
    ["TopMetal1", 116.320, 283.280], ["TopMetal1", 166.320, 283.280], ["TopMetal1", 216.320, 283.280], ["TopMetal1", 266.320, 283.280],
    ["TopMetal1", 316.320, 283.280], ["TopMetal1", 366.320, 283.280], ["TopMetal1", 416.320, 283.280], ["TopMetal1", 466.320, 283.280],
    ["TopMetal1", 516.320, 283.280], ["TopMetal1", 566.320, 283.280], ["TopMetal1", 616.320, 283.280], ["TopMetal1", 666.320, 283.280],
    ["TopMetal1", 716.320, 283.280], ["TopMetal1", 766.320, 283.280], ["TopMetal1", 816.320, 283.280], ["TopMetal1", 866.320, 283.280],
    ["TopMetal1", 16.320, 333.280], ["TopMetal1", 66.320, 333.280], ["TopMetal1", 116.320, 333.280], ["TopMetal1", 166.320, 333.280],
    ["TopMetal1", 216.320, 333.280], ["TopMetal1", 266.320, 333.280], ["TopMetal1", 316.320, 333.280], ["TopMetal1", 366.320, 333.280],
    ["TopMetal1", 416.320, 333.280], ["TopMetal1", 466.320, 333.280], ["TopMetal1", 516.320, 333.280], ["TopMetal1", 566.320, 333.280],
    ["TopMetal1", 616.320, 333.280], ["TopMetal1", 666.320, 333.280], ["TopMetal1", 716.320, 333.280], ["TopMetal1", 766.320, 333.280],
    ["TopMetal1", 816.320, 333.280], ["TopMetal1", 866.320, 333.280], ["TopMetal1", 16.320, 383.280], ["TopMetal1", 66.320, 383.280],
    ["TopMetal1", 116.320, 383.280], ["TopMetal1", 166.320, 383.280], ["TopMetal1", 216.320, 383.280], ["TopMetal1", 266.320, 383.280],
    ["TopMetal1", 316.320, 383.280], ["TopMetal1", 366.320, 383.280], ["TopMetal1", 416.320, 383.280], ["TopMetal1", 466.320, 383.280],
    ["TopMetal1", 516.320, 383.280], ["TopMetal1", 566.320, 383.280], ["TopMetal1", 616.320, 383.280], ["TopMetal1", 666.320, 383.280],
    ["TopMetal1", 716.320, 383.280], ["TopMetal1", 766.320, 383.280], ["TopMetal1", 816.320, 383.280], ["TopMetal1", 866.320, 383.280],
    ["TopMetal1", 16.320, 433.280], ["TopMetal1", 66.320, 433.280], ["TopMetal1", 116.320, 433.280], ["TopMetal1", 166.320, 433.280],
    ["TopMetal1", 216.320, 433.280], ["TopMetal1", 266.320, 433.280], ["TopMetal1", 316.320, 433.280], ["TopMetal1", 366.320, 433.280],
    ["TopMetal1", 416.320, 433.280], ["TopMetal1", 466.320, 433.280], ["TopMetal1", 516.320, 433.280], ["TopMetal1", 566.320, 433.280],
    ["TopMetal1", 616.320, 433.280], ["TopMetal1", 666.320, 433.280], ["TopMetal1", 716.320, 433.280], ["TopMetal1", 766.320, 433.280],
    ["TopMetal1", 816.320, 433.280], ["TopMetal1", 866.320, 433.280], ["TopMetal1", 16.320, 483.280], ["TopMetal1", 66.320, 483.280],
    ["TopMetal1", 116.320, 483.280], ["TopMetal1", 166.320, 483.280], ["TopMetal1", 216.320, 483.280], ["TopMetal1", 266.320, 483.280],
    ["TopMetal1", 316.320, 483.280], ["TopMetal1", 366.320, 483.280], ["TopMetal1", 416.320, 483.280], ["TopMetal1", 466.320, 483.280],
    ["TopMetal1", 516.320, 483.280], ["TopMetal1", 566.320, 483.280], ["TopMetal1", 616.320, 483.280], ["TopMetal1", 666.320, 483.280],
    ["TopMetal1", 716.320, 483.280], ["TopMetal1", 766.320, 483.280], ["TopMetal1", 816.320, 483.280], ["TopMetal1", 866.320, 483.280],
    ["TopMetal1", 16.320, 533.280], ["TopMetal1", 66.320, 533.280], ["TopMetal1", 116.320, 533.280], ["TopMetal1", 166.320, 533.280],
    ["TopMetal1", 216.320, 533.280], ["TopMetal1", 266.320, 533.280], ["TopMetal1", 316.320, 533.280], ["TopMetal1", 366.320, 533.280],
    ["TopMetal1", 416.320, 533.280], ["TopMetal1", 466.320, 533.280], ["TopMetal1", 516.320, 533.280], ["TopMetal1", 566.320, 533.280],
    ["TopMetal1", 616.320, 533.280], ["TopMetal1", 666.320, 533.280], ["TopMetal1", 716.320, 533.280], ["TopMetal1", 766.320, 533.280],
    ["TopMetal1", 816.320, 533.280], ["TopMetal1", 866.320, 533.280], ["TopMetal1", 16.320, 583.280], ["TopMetal1", 66.320, 583.280],
    ["TopMetal1", 116.320, 583.280], ["TopMetal1", 166.320, 583.280], ["TopMetal1", 216.320, 583.280], ["TopMetal1", 266.320, 583.280],
    ["TopMetal1", 316.320, 583.280], ["TopMetal1", 366.320, 583.280], ["TopMetal1", 416.320, 583.280], ["TopMetal1", 466.320, 583.280],
    ["TopMetal1", 516.320, 583.280], ["TopMetal1", 566.320, 583.280], ["TopMetal1", 616.320, 583.280], ["TopMetal1", 666.320, 583.280],
    ["TopMetal1", 716.320, 583.280], ["TopMetal1", 766.320, 583.280], ["TopMetal1", 816.320, 583.280], ["TopMetal1", 866.320, 583.280],
    ["TopMetal1", 16.320, 633.280], ["TopMetal1", 66.320, 633.280], ["TopMetal1", 116.320, 633.280], ["TopMetal1", 166.320, 633.280],
    ["TopMetal1", 216.320, 633.280], ["TopMetal1", 266.320, 633.280], ["TopMetal1", 316.320, 633.280], ["TopMetal1", 366.320, 633.280],
    ["TopMetal1", 416.320, 633.280], ["TopMetal1", 466.320, 633.280], ["TopMetal1", 516.320, 633.280], ["TopMetal1", 566.320, 633.280],
    ["TopMetal1", 616.320, 633.280], ["TopMetal1", 666.320, 633.280], ["TopMetal1", 716.320, 633.280], ["TopMetal1", 766.320, 633.280],
    ["TopMetal1", 816.320, 633.280], ["TopMetal1", 866.320, 633.280], ["TopMetal1", 16.320, 683.280], ["TopMetal1", 66.320, 683.280],
    ["TopMetal1", 116.320, 683.280], ["TopMetal1", 166.320, 683.280], ["TopMetal1", 216.320, 683.280], ["TopMetal1", 266.320, 683.280],
    ["TopMetal1", 316.320, 683.280], ["TopMetal1", 366.320, 683.280], ["TopMetal1", 416.320, 683.280], ["TopMetal1", 466.320, 683.280],
    ["TopMetal1", 516.320, 683.280], ["TopMetal1", 566.320, 683.280], ["TopMetal1", 616.320, 683.280], ["TopMetal1", 666.320, 683.280],
    ["TopMetal1", 716.320, 683.280], ["TopMetal1", 766.320, 683.280], ["TopMetal1", 816.320, 683.280], ["TopMetal1", 866.320, 683.280],
    ["TopMetal1", 16.320, 733.280], ["TopMetal1", 66.320, 733.280], ["TopMetal1", 116.320, 733.280], ["TopMetal1", 166.320, 733.280],
    ["TopMetal1", 216.320, 733.280], ["TopMetal1", 266.320, 733.280], ["TopMetal1", 316.320, 733.280], ["TopMetal1", 366.320, 733.280],
    ["TopMetal1", 416.320, 733.280], ["TopMetal1", 466.320, 733.280], ["TopMetal1", 516.320, 733.280], ["TopMetal1", 566.320, 733.280],
    ["TopMetal1", 616.320, 733.280], ["TopMetal1", 666.320, 733.280], ["TopMetal1", 716.320, 733.280], ["TopMetal1", 766.320, 733.280],
    ["TopMetal1", 816.320, 733.280], ["TopMetal1", 866.320, 733.280], ["TopMetal1", 16.320, 783.280], ["TopMetal1", 66.320, 783.280],
    ["TopMetal1", 116.320, 783.280], ["TopMetal1", 166.320, 783.280], ["TopMetal1", 216.320, 783.280], ["TopMetal1", 266.320, 783.280],
    ["TopMetal1", 316.320, 783.280], ["TopMetal1", 366.320, 783.280], ["TopMetal1", 416.320, 783.280], ["TopMetal1", 466.320, 783.280],
    ["TopMetal1", 516.320, 783.280], ["TopMetal1", 566.320, 783.280], ["TopMetal1", 616.320, 783.280], ["TopMetal1", 666.320, 783.280],
    ["TopMetal1", 716.320, 783.280], ["TopMetal1", 766.320, 783.280], ["TopMetal1", 816.320, 783.280], ["TopMetal1", 866.320, 783.280],
    ["TopMetal1", 16.320, 833.280], ["TopMetal1", 66.320, 833.280], ["TopMetal1", 116.320, 833.280], ["TopMetal1", 166.320, 833.280],
    ["TopMetal1", 216.320, 833.280], ["TopMetal1", 266.320, 833.280], ["TopMetal1", 316.320, 833.280], ["TopMetal1", 366.320, 833.280],
    ["TopMetal1", 416.320, 833.280], ["TopMetal1", 466.320, 833.280], ["TopMetal1", 516.320, 833.280], ["TopMetal1", 566.320, 833.280],
    ["TopMetal1", 616.320, 833.280], ["TopMetal1", 666.320, 833.280], ["TopMetal1", 716.320, 833.280], ["TopMetal1", 766.320, 833.280],
    ["TopMetal1", 816.320, 833.280], ["TopMetal1", 866.320, 833.280], ["TopMetal1", 16.320, 883.280], ["TopMetal1", 66.320, 883.280],
    ["TopMetal1", 116.320, 883.280], ["TopMetal1", 166.320, 883.280], ["TopMetal1", 216.320, 883.280], ["TopMetal1", 266.320, 883.280],
    ["TopMetal1", 316.320, 883.280], ["TopMetal1", 366.320, 883.280], ["TopMetal1", 416.320, 883.280], ["TopMetal1", 466.320, 883.280],
    ["TopMetal1", 516.320, 883.280], ["TopMetal1", 566.320, 883.280], ["TopMetal1", 616.320, 883.280], ["TopMetal1", 666.320, 883.280],
    ["TopMetal1", 716.320, 883.280], ["TopMetal1", 766.320, 883.280], ["TopMetal1", 816.320, 883.280], ["TopMetal1", 866.320, 883.280],
    ["TopMetal1", 16.320, 933.280], ["TopMetal1", 66.320, 933.280], ["TopMetal1", 116.320, 933.280], ["TopMetal1", 166.320, 933.280],
    ["TopMetal1", 216.320, 933.280], ["TopMetal1", 266.320, 933.280], ["TopMetal1", 316.320, 933.280], ["TopMetal1", 366.320, 933.280],
    ["TopMetal1", 416.320, 933.280], ["TopMetal1", 466.320, 933.280], ["TopMetal1", 516.320, 933.280], ["TopMetal1", 566.320, 933.280],
    ["TopMetal1", 616.320, 933.280], ["TopMetal1", 666.320, 933.280], ["TopMetal1", 716.320, 933.280], ["TopMetal1", 766.320, 933.280],
    ["TopMetal1", 816.320, 933.280], ["TopMetal1", 866.320, 933.280], ["TopMetal1", 16.320, 983.280], ["TopMetal1", 66.320, 983.280],
    ["TopMetal1", 116.320, 983.280], ["TopMetal1", 166.320, 983.280], ["TopMetal1", 216.320, 983.280], ["TopMetal1", 266.320, 983.280],
    ["TopMetal1", 316.320, 983.280], ["TopMetal1", 366.320, 983.280], ["TopMetal1", 416.320, 983.280], ["TopMetal1", 466.320, 983.280],
    ["TopMetal1", 516.320, 983.280], ["TopMetal1", 566.320, 983.280], ["TopMetal1", 616.320, 983.280], ["TopMetal1", 666.320, 983.280],
    ["TopMetal1", 716.320, 983.280], ["TopMetal1", 766.320, 983.280], ["TopMetal1", 816.320, 983.280], ["TopMetal1", 866.320, 983.280],
    ["TopMetal1", 16.320, 1033.280], ["TopMetal1", 66.320, 1033.280], ["TopMetal1", 116.320, 1033.280], ["TopMetal1", 166.320, 1033.280],
    ["TopMetal1", 216.320, 1033.280], ["TopMetal1", 266.320, 1033.280], ["TopMetal1", 316.320, 1033.280], ["TopMetal1", 366.320, 1033.280],
    ["TopMetal1", 416.320, 1033.280], ["TopMetal1", 466.320, 1033.280], ["TopMetal1", 516.320, 1033.280], ["TopMetal1", 566.320, 1033.280],
    ["TopMetal1", 616.320, 1033.280], ["TopMetal1", 666.320, 1033.280], ["TopMetal1", 716.320, 1033.280], ["TopMetal1", 766.320, 1033.280],
    ["TopMetal1", 816.320, 1033.280], ["TopMetal1", 866.320, 1033.280], ["TopMetal1", 16.320, 1083.280], ["TopMetal1", 66.320, 1083.280],
    ["TopMetal1", 116.320, 1083.280], ["TopMetal1", 166.320, 1083.280], ["TopMetal1", 216.320, 1083.280], ["TopMetal1", 266.320, 1083.280],
    ["TopMetal1", 316.320, 1083.280], ["TopMetal1", 366.320, 1083.280], ["TopMetal1", 416.320, 1083.280], ["TopMetal1", 466.320, 1083.280],
    ["TopMetal1", 516.320, 1083.280], ["TopMetal1", 566.320, 1083.280], ["TopMetal1", 616.320, 1083.280], ["TopMetal1", 666.320, 1083.280],
    ["TopMetal1", 716.320, 1083.280], ["TopMetal1", 766.320, 1083.280], ["TopMetal1", 816.320, 1083.280], ["TopMetal1", 866.320, 1083.280],
    ["TopMetal1", 16.320, 1133.280], ["TopMetal1", 66.320, 1133.280], ["TopMetal1", 116.320, 1133.280], ["TopMetal1", 166.320, 1133.280],
    ["TopMetal1", 216.320, 1133.280], ["TopMetal1", 266.320, 1133.280], ["TopMetal1", 316.320, 1133.280], ["TopMetal1", 366.320, 1133.280],
    ["TopMetal1", 416.320, 1133.280], ["TopMetal1", 466.320, 1133.280], ["TopMetal1", 516.320, 1133.280], ["TopMetal1", 566.320, 1133.280],
    ["TopMetal1", 616.320, 1133.280], ["TopMetal1", 666.320, 1133.280], ["TopMetal1", 716.320, 1133.280], ["TopMetal1", 766.320, 1133.280],
    ["TopMetal1", 816.320, 1133.280], ["TopMetal1", 866.320, 1133.280], ["TopMetal1", 16.320, 1183.280], ["TopMetal1", 66.320, 1183.280],
    ["TopMetal1", 116.320, 1183.280], ["TopMetal1", 166.320, 1183.280], ["TopMetal1", 216.320, 1183.280], ["TopMetal1", 266.320, 1183.280],
    ["TopMetal1", 316.320, 1183.280], ["TopMetal1", 366.320, 1183.280], ["TopMetal1", 416.320, 1183.280], ["TopMetal1", 466.320, 1183.280],
    ["TopMetal1", 516.320, 1183.280], ["TopMetal1", 566.320, 1183.280], ["TopMetal1", 616.320, 1183.280], ["TopMetal1", 666.320, 1183.280],
    ["TopMetal1", 716.320, 1183.280], ["TopMetal1", 766.320, 1183.280], ["TopMetal1", 816.320, 1183.280], ["TopMetal1", 866.320, 1183.280],
    ["TopMetal1", 16.320, 1233.280], ["TopMetal1", 66.320, 1233.280], ["TopMetal1", 116.320, 1233.280], ["TopMetal1", 166.320, 1233.280],
    ["TopMetal1", 216.320, 1233.280], ["TopMetal1", 266.320, 1233.280], ["TopMetal1", 316.320, 1233.280], ["TopMetal1", 366.320, 1233.280],
    ["TopMetal1", 416.320, 1233.280], ["TopMetal1", 466.320, 1233.280], ["TopMetal1", 516.320, 1233.280], ["TopMetal1", 566.320, 1233.280],
    ["TopMetal1", 616.320, 1233.280], ["TopMetal1", 666.320, 1233.280], ["TopMetal1", 716.320, 1233.280], ["TopMetal1", 766.320, 1233.280],
    ["TopMetal1", 816.320, 1233.280], ["TopMetal1", 866.320, 1233.280], ["TopMetal1", 16.320, 1283.280], ["TopMetal1", 66.320, 1283.280],
    ["TopMetal1", 116.320, 1283.280], ["TopMetal1", 166.320, 1283.280], ["TopMetal1", 216.320, 1283.280], ["TopMetal1", 266.320, 1283.280],
    ["TopMetal1", 316.320, 1283.280], ["TopMetal1", 366.320, 1283.280], ["TopMetal1", 416.320, 1283.280], ["TopMetal1", 466.320, 1283.280],
    ["TopMetal1", 516.320, 1283.280], ["TopMetal1", 566.320, 1283.280], ["TopMetal1", 616.320, 1283.280], ["TopMetal1", 666.320, 1283.280],
    ["TopMetal1", 716.320, 1283.280], ["TopMetal1", 766.320, 1283.280], ["TopMetal1", 816.320, 1283.280], ["TopMetal1", 866.320, 1283.280],
    ["TopMetal1", 16.320, 1333.280], ["TopMetal1", 66.320, 1333.280], ["TopMetal1", 116.320, 1333.280], ["TopMetal1", 166.320, 1333.280],
    ["TopMetal1", 216.320, 1333.280], ["TopMetal1", 266.320, 1333.280], ["TopMetal1", 316.320, 1333.280], ["TopMetal1", 366.320, 1333.280],
    ["TopMetal1", 416.320, 1333.280], ["TopMetal1", 466.320, 1333.280], ["TopMetal1", 516.320, 1333.280], ["TopMetal1", 566.320, 1333.280],
    ["TopMetal1", 616.320, 1333.280], ["TopMetal1", 666.320, 1333.280], ["TopMetal1", 716.320, 1333.280], ["TopMetal1", 766.320, 1333.280],
    ["TopMetal1", 816.320, 1333.280], ["TopMetal1", 866.320, 1333.280], ["TopMetal1", 16.320, 1383.280], ["TopMetal1", 66.320, 1383.280],
    ["TopMetal1", 116.320, 1383.280], ["TopMetal1", 166.320, 1383.280], ["TopMetal1", 216.320, 1383.280], ["TopMetal1", 266.320, 1383.280],
    ["TopMetal1", 316.320, 1383.280], ["TopMetal1", 366.320, 1383.280], ["TopMetal1", 416.320, 1383.280], ["TopMetal1", 466.320, 1383.280],
    ["TopMetal1", 516.320, 1383.280], ["TopMetal1", 566.320, 1383.280], ["TopMetal1", 616.320, 1383.280], ["TopMetal1", 666.320, 1383.280],
    ["TopMetal1", 716.320, 1383.280], ["TopMetal1", 766.320, 1383.280], ["TopMetal1", 816.320, 1383.280], ["TopMetal1", 866.320, 1383.280],
    ["TopMetal1", 16.320, 1433.280], ["TopMetal1", 66.320, 1433.280], ["TopMetal1", 116.320, 1433.280], ["TopMetal1", 166.320, 1433.280],
    ["TopMetal1", 216.320, 1433.280], ["TopMetal1", 266.320, 1433.280], ["TopMetal1", 316.320, 1433.280], ["TopMetal1", 366.320, 1433.280],
    ["TopMetal1", 416.320, 1433.280], ["TopMetal1", 466.320, 1433.280], ["TopMetal1", 516.320, 1433.280], ["TopMetal1", 566.320, 1433.280],
    ["TopMetal1", 616.320, 1433.280], ["TopMetal1", 666.320, 1433.280], ["TopMetal1", 716.320, 1433.280], ["TopMetal1", 766.320, 1433.280],
    ["TopMetal1", 816.320, 1433.280], ["TopMetal1", 866.320, 1433.280],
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
