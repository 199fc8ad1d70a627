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

[power]
# the steady part of the workload, the window that the partition takes
workload = "+test=workload +seed=1"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# the chip's core ring feeds each rail at ten TopMetal2 taps, five on its southmost and five on its
# northmost strap (the power grid stage lists them in reports/taps.txt)
sources.VDD = [
    ["TopMetal2", 390.40, 38.34], ["TopMetal2", 1171.20, 38.34], ["TopMetal2", 1952.00, 38.34], ["TopMetal2", 2732.80, 38.34], ["TopMetal2", 3513.60, 38.34],
    ["TopMetal2", 390.40, 1938.34], ["TopMetal2", 1171.20, 1938.34], ["TopMetal2", 1952.00, 1938.34], ["TopMetal2", 2732.80, 1938.34], ["TopMetal2", 3513.60, 1938.34]
]
sources.VSS = [
    ["TopMetal2", 390.40, 13.34], ["TopMetal2", 1171.20, 13.34], ["TopMetal2", 1952.00, 13.34], ["TopMetal2", 2732.80, 13.34], ["TopMetal2", 3513.60, 13.34],
    ["TopMetal2", 390.40, 1913.34], ["TopMetal2", 1171.20, 1913.34], ["TopMetal2", 1952.00, 1913.34], ["TopMetal2", 2732.80, 1913.34], ["TopMetal2", 3513.60, 1913.34]
]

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

# The flat top holds about 110,000 cells. The kit's extra rules on it ran out of memory beside a
# second run (killed after two hours), and a release leaves them out at this size, as here; the
# partition's own runs keep them.
[decks]
extra_rules = false

[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the APB slave has no wait states, so pready is tied high (interface reference, APB protocol)"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "apb_presetn", "jtag_trst_n"]
modes = ["capture"]
reason = "in test mode every reset synchronizer is bypassed, so each reset follows the tester's reset pin, which changes only while the shift clocks are still"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.*", "u_apb_registers.u_core_reset.*"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in the core and in the APB side's copy, whose registers it clears for as long as it is held"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.*"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in the APB domain, the only one it clears"

[[crossing]]
scheme = "reset"
from = ["jtag_trst_n"]
to = ["u_jtag_tap.u_reset_sync.*"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in the TAP, the only domain it clears"

[[crossing]]
scheme = "synchroniser"
from = ["apb_presetn"]
to = ["u_config_shadow.u_apb_reset_sync.*"]
modes = ["func", "bist"]
reason = "the APB reset reaches the core only as a level through a two-stage synchronizer, which blocks configuration loads"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.cfg_req", "u_apb_registers.status_req", "u_config_shadow.cfg_ack", "u_status_counters.status_ack", "u_jtag_tap.mbist_start", "u_mbist_controller.tap_status_req", "u_jtag_tap.mbist_status_ack"]
reason = "level request and acknowledge of the four-phase configuration and status transfers, the BIST start, and the toggles of the BIST status handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.cfg_data"]
reason = "held in the APB domain from the request until the acknowledge; the core's shadow loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_counters.status_data"]
reason = "held in the core from the capture until the request falls; the APB side takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_controller.tap_status"]
reason = "held in the core from its request toggle until the TAP's acknowledge toggle returns; the TAP takes it only on the synchronized request toggle"

[timing]
max_fanout = 8
# data transitions at most 1.0 ns at every corner, clock paths 0.5 ns (specification, Transition limits)
max_slew_ns = 1.0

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

# Budgets in shift and capture, by the tester protocol (specification, Tester protocol): each
# input changes 4.5 to 5.5 ns after the edge of its group at test_clk, and each output is strobed
# 5.5 to 4.5 ns before the group's next edge. The top's registers clock 1.0 to 3.0 ns after their
# edge, and the budgets of the top group's ports are the bounds over that range. A partition's
# group has no register of the top's, so its links count from the group's edge itself.
[[timing.port]]
name = ["fe*"]
modes = ["shift", "capture"]
input_ns = [4.5, 5.5]
output_ns = [4.5, 5.5]

# scan_en changes 4.5 to 5.5 ns after u_branch0's edge at test_clk, between the last shift and
# capture and back. Counted from the top's registers that it reaches, whose clock comes 1.0 to
# 3.0 ns after the top group's edge, its budget is that of the top group's ports.
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [1.5, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [1.5, 4.5]
output_ns = [5.5, 8.5]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10
