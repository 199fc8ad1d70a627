# Mestre-PRACH

Mestre-PRACH is the repeated-preamble PRACH combiner of an LTE-M satellite base
station. It searches a grid of residual frequency-offset hypotheses across the
repetitions of a preamble for four receive branches, squares and sums the delay
profiles that the correlation engine returns, and sends per-zone peaks to the MAC.
It is built in IHP SG13G2 at 127.5 MHz as four hardened partitions
(`prach_branch`, four lanes and four 512x64 SRAMs each) and a top (`prach_top`,
four more SRAMs), with full scan in five staggered shift groups.

![routed top level](doc/figures/prach_top.png)

The picture is the routed top: the four partitions along the north edge under
the two-row port buffer strip, the top's SRAM row below them with a gap under
each partition's south pins, and the top's logic band along the south edge.

## Status

**Signed off at release 1.1.** Both levels were built to GDS in a clone of
the project by `make signoff` with the sign-off command's release bars, and
both gave SIGNOFF PASS (the partition 30 checks, the top 31). The project's own
checks (hold-cell area, flat timing in every mode at both corners, flat and
shift IR drop, TopMetal2 spacing, channels) and the netlist simulations pass
at both levels. signoff/pending is empty.

Release 1.0's top missed function setup by 0.284 ns and its hold-cell target.
The causes and their fixes have run records: the test-mode port delays now
follow the tester protocol (runs/prach_top_protocol.rst), the routed repairs
time the parasitics that sign-off times (runs/prach_top_correlation.rst) and
weigh every mode at both corners in one session (runs/repair_scenes.rst), the
partition's routed repair does the same (runs/prach_branch_eco.rst), and the
power combiner's first stage was split (runs/prach_top_release11.rst).

Open, and not part of the sign-off: the hand-off views have not been written
again from release 1.1's layouts (`make handoff`); `scan_en`'s change between
groups is held by case analysis and timed by no run (review case CR-15); the
estimates before routing keep release 1.0's corner scaling, because sign-off's
cost the partition its insertion target (runs/prach_branch_eco.rst); and the
integration questions listed at the end of doc/integration.rst.

Figures from the release runs of commits `bb3213d` (the partition) and
`06088eb` (the top), recorded in
[runs/signoff.csv](runs/signoff.csv) and [runs/runs.csv](runs/runs.csv) with
the records beside them.

| target | specification | measured | run |
|---|---|---|---|
| subcarriers a partition takes | 839 cycles a repetition | 839 | testbench `+test=workload` |
| core clock, partition, every mode (slow, 5% derate, 0.24 ns uncertainty) | no negative slack | setup +0.543 ns (function, at its `corr_data` outputs), +1.291 ns (test); hold +0.069 ns at fast | partition sign-off |
| core clock, top, function and BIST | no negative slack | setup +0.193 ns at slow, +2.425 ns at fast; hold +0.326 ns slow, +0.103 ns fast | top sign-off |
| shift clocks, top, shift and capture | no negative slack | setup +1.138 ns; hold +0.326 ns slow, +0.093 ns fast | top sign-off |
| flat timing, top with its partitions' netlists | no negative slack in any mode | function and BIST setup +0.193 ns at slow, hold +0.041 ns at fast; shift and capture setup +1.138 ns, hold +0.071 ns at fast | check-flat-timing |
| port budgets | as the specification's tables; test modes by the tester protocol | held by the constraints, sdc check passes at both levels | sign-off |
| partition clock insertion (slow) | at most 1.2 ns | 1.175 ns mean | partition sign-off |
| cells, partition at `LANES` = 4 | about 21,000 | 18,716 synthesized (17,889 logic), 23,111 placed | partition sign-off |
| cells, top's own | about 28,000 | 28,911 synthesized, 42,019 placed | top sign-off |
| cells, all levels | about 112,000 | 98,789 logic cells synthesized | top sign-off |
| outline | twice as wide as tall, at most 7,620,608 um2 | 3,904 x 1,952 um | top floorplan |
| channels between partitions | at most 40 um | 39.68 um, no cells | check_targets, check-channels |
| layers | Metal2 to TopMetal1 for signals, TopMetal2 for supply | as targeted; TopMetal2 spacing passes | check_targets, check-tm2 |
| static IR drop, function | under 2% per rail at 1.25 times the peak workload's power, so 1.6% at its own power; shared as 0.6% partition and 1.0% top | partition 0.166%, top 0.919% (ten taps per rail) by sign-off; both added 0.980% VDD, 0.522% VSS by the project's analysis | sign-off, check-ir-flat |
| static IR drop, shift (estimated staggered shift) | under 2% per rail, same split | both added 0.347% VDD, 0.212% VSS | check-ir-shift |
| hold buffers | under 2% of cell area | partition 1.494%, top 1.015% | check-holdarea |
| DRC and LVS | clean, no waiver | clean at both levels | sign-off |
| routing | no violation | 0 at both levels | sign-off |
| mutants caught (sign-off's bar, not the specification's) | 26 of 30, 14 of 20 in control | partition 29 of 30 and 18 of 20; top 26 of 30 and 18 of 20 | sign-off |
| line and branch coverage (sign-off's bar, not the specification's) | 90% | partition 97.2% and 95.3%; top 97.9% and 94.5% | sign-off |
| netlist simulations | pass | shift through all 16 chains at both levels, X check, BIST of 20 banks with a planted fault, ordered capture: all pass | make signoff |

## Release 1.1

Release 1.1 is declared from the layouts of commit `06088eb` (the top) and
`bb3213d` (the partition, whose inputs are the same at both commits). In a
clone of the project, `make signoff` with the release bars
(`SIGNOFF_FLAGS=--release`) rebuilt each level to GDS and gave SIGNOFF PASS at
both levels, with 30 checks at the partition and 31 at the top, and the
project's own checks and netlist simulations passed at both
(runs/release.rst, section Release 1.1). The hand-off views in runs/handoff.rst
are still those of release 1.0's layouts; `make handoff` writes them again
from these.

## Release 1.0

Release 1.0 is declared from the layouts at commit `2a2d830`: the partition
signed off and the top not (function setup -0.284 ns at slow, hold cells
2.28% of its cell area). Each level was rebuilt and signed off from a clean
checkout with `make signoff`, then judged with `signoff run --release`
(runs/release.rst). Its commit stays buildable, and its hand-off is recorded in
runs/handoff.rst.

## RTL freeze

The RTL is frozen with the top's first routed layout, and the outline with it:
3,904 x 1,952 um. One change followed, with the sign-off report as its reason:
each partition takes its configuration and BIST command from port registers of
its own, with no cycle added (specification, Partition port registers), and
the readout's reset assertion starts at a reset's second falling edge. After
release 1.0 the power combiner's first stage takes the squarer's cross product
as two 4 x 8 products, within the same two stages, because that stage missed
setup by 0.198 ns at the top (runs/prach_top_release11.rst).
The specification (doc/plan.rst, RTL freeze) lists the last changes and their
reasons. A later RTL change needs a reason from a report, a review or a failing
test, and is recorded in runs/.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model's checks, the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, the flow at full size (both levels
through detailed routing, and the partition's views), the floorplan and scan
target check, a gate that fails on router violations or negative slack that
signoff/pending doesn't list, the sign-off command's early run on each placed
design, and the equivalence check of each level's netlist against the RTL.

On a clean checkout of this machine (15 cores) with an empty HOME, `make ci`
(through `.ci/run`) took 24.5 minutes and passed at commit `06088eb`.

`make signoff LEVEL=prach_branch`, then `make signoff LEVEL=prach_top`,
rebuild each level to GDS, run the sign-off command and the project's own
checks and netlist simulations on it (shift through every chain, a four-state
check after reset, and at the top BIST of all 20 banks with a planted fault
and the ordered capture); they run outside CI. `make handoff LEVEL=...`
collects the views that chip integration needs (doc/integration.rst).

The testbench runs with the probes of tb/prach_probes.sv in the project's own
simulations (the targets of tools/sim.mk), and without them in the
sign-off command's bench, which may not reach inside the design; the checks
that need them are listed in runs/bench_amendment.rst.

Release 1.3's change in metal (`STATUS[5]`, specification, Changes after
release 1.2) is made on the top's final database, with the RTL and testbench
change as a patch in eco/: `make eco-signoff` builds both levels as above,
applies the patch to a copy of the sources, synthesizes and simulates that
copy (`make eco-synth`, `make eco-bench`), lays the change on the top's spares
(`make eco-layout`, `make eco-gds`, in build/prach_top_eco/), and runs the
sign-off command on signoff/prach_top_eco.toml with the project's own checks
and netlist simulations (runs/status_synchronised.rst).

Other targets: `make place LEVEL=prach_branch` (or any stage: `synth`,
`floorplan`, `pdn`, `place`, `cts`, and the later ones), `make abstract`,
`make check`, `make equivalence`, and the project's own checks in
[scripts/checks.mk](scripts/checks.mk) and
[tests/netlist/netsim.mk](tests/netlist/netsim.mk). A stage reruns only when the
content of its inputs changes. `build/` holds every result and is not committed.

## Tools

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD and KLayout, and
the `signoff` command, which is the project's sign-off. The synthesis tool, the
router, the simulator and the equivalence checker, with their versions and the
steps each one runs, are described in [tools/README.rst](tools/README.rst);
everything that names them lies in `tools/`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking, power grid and budgets.
- [doc/interface.rst](doc/interface.rst): ports, links and registers.
- [doc/design_review.rst](doc/design_review.rst): the review cases and what covers each.
- [doc/integration.rst](doc/integration.rst): outline, pins, supplies, clocks and test access for chip integration.
- [runs/](runs/): the table of runs and a record of each run that decided something.
