# Mestre-PRACH

Mestre-PRACH is the repeated-preamble PRACH combiner of an LTE-M satellite base
station. It searches a grid of residual frequency-offset hypotheses across the
repetitions of a preamble for four receive branches, squares and sums the delay
profiles that the correlation engine returns, and sends per-zone peaks to the MAC.
It is built in IHP SG13G2 at 127.5 MHz as four hardened partitions
(`prach_branch`, four lanes and four 512x64 SRAMs each) and a top (`prach_top`,
four more SRAMs), with full scan in five staggered shift groups.

![routed top level](doc/figures/prach_top.png)

The picture is the placed top: the four partitions along the north edge, the
top's SRAM row below them with a gap under each partition's south pins, and the
top's logic band along the south edge and in the side columns.

## Status

**Not signed off.** The RTL, the testbench, the constraints and the flow are at
full size. The partition is routed to GDS and its first full sign-off run ends
FAIL on one input path (setup -0.319 ns on `bist_addr[0]`, whose pin lies under
the lowest bank), with DRC, LVS, antennas, routing, IR drop and equivalence
passing. The top is placed, scanned and clocked but does not route: its global
route leaves 9% of the die over capacity, because its own logic is 39,000 cells
against the 28,000 planned and a third of its rows lie in the side columns. RTL
freeze is not declared, so the outline is not fixed. Every open item stands in
[signoff/pending](signoff/pending) with its figure and cause.

Figures from commit `32d48f3`, from the runs named in
[runs/runs.csv](runs/runs.csv) and the records beside it.

| target | specification | measured | run |
|---|---|---|---|
| subcarriers a partition takes | 839 cycles a repetition | 839 | testbench `+test=workload` |
| core clock, partition, routed (slow, 5% derate, 0.24 ns uncertainty, every mode) | no negative slack | setup -0.319 ns (one path), hold +0.096 ns | partition sign-off, run 4 |
| placed worst setup slack (slow, with scan) | at least -0.39 ns | partition +0.247 ns, top +0.131 ns | prach_branch_place_6, prach_top place |
| top, global route | no overflow, no negative slack | 9% of the die over; setup -1.4 ns (run 8) to -6.2 ns (CI) | prach_top groute run 8, CI |
| cells, partition at `LANES` = 4 | about 21,000 (2 to 4 lanes) | 18,720 synthesized, 22,922 routed | synthesis, partition run 4 |
| cells, top's own | about 28,000 | 38,865 synthesized, 55,296 at global route | synthesis, prach_top groute |
| outline | twice as wide as tall, from 63% starting utilization | 3,942 x 1,971 um (not frozen) | check_targets |
| channels between partitions | at most 40 um | 39.68 um | check_targets |
| partition clock insertion (slow) | at most 1.2 ns | 1.183 to 1.243 ns | partition run 4 |
| hold buffers | under 2% of cell area | partition 1.55% | check-holdarea, partition run 4 |
| static IR drop, partition | its 0.6% share of 1.6% | 0.12% | partition sign-off |
| static IR drop, both levels added, function | 1.6% per rail | 1.086% (estimated activity, clock-tree stage) | check-ir-flat |
| partition DRC and LVS | clean | clean | partition sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | top 27 and 18, partition 24 and 17 | CI |
| line and branch coverage | 90% | 97.5% lines, 93.6% branches (top) | CI |

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model's checks, the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, the flow at full size (the
partition through detailed routing and its views, the top as far as it routes,
which is global routing), the floorplan and scan target check, a gate that
fails on router violations or negative slack that signoff/pending doesn't list,
the sign-off command's early run on each placed design, and the equivalence
check of each level's netlist against the RTL.

On a clean checkout of this machine (15 cores) `make ci` took 23 minutes and
passed, with the open items of signoff/pending reported as open.

`make signoff LEVEL=prach_branch` rebuilds the level to GDS, runs the sign-off
command and the project's own checks and simulations on it; it runs outside CI.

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
- [runs/](runs/): the table of runs and a record of each run that decided something.
