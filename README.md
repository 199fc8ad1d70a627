# Mestre-PRACH

Mestre-PRACH is the repeated-preamble PRACH combiner of an LTE-M satellite base
station. It searches a grid of residual frequency-offset hypotheses across the
repetitions of a preamble for four receive branches, squares and sums the delay
profiles that the correlation engine returns, and sends per-zone peaks to the MAC.
It is built in IHP SG13G2 at 127.5 MHz as four hardened partitions
(`prach_branch`, four lanes and four 512x64 SRAMs each) and a top (`prach_top`,
four more SRAMs), with full scan in five staggered shift groups.

![placed top level](doc/figures/prach_top_place.png)

The picture is the placed top: the four partitions along the north edge, the
top's SRAM row below them with a gap under each partition's south pins, and the
top's logic band along the south edge.

## Status

**Not signed off.** The RTL, the testbench, the constraints and the flow are at
full size. Both levels are placed at the slow corner with scan and meet the
placement target. Routing, the full sign-off and RTL freeze are still open; the
open items stand in [signoff/pending](signoff/pending).

Figures from commit `5e49c8c`, runs named in [runs/runs.csv](runs/runs.csv).

| target | specification | measured | run |
|---|---|---|---|
| subcarriers a partition takes | 839 cycles a repetition | 839 | testbench `+test=workload` |
| placed worst setup slack, partition (slow, scan, 5% derate, 0.24 ns uncertainty) | at least -0.39 ns | +0.247 ns | prach_branch_place_6 |
| placed worst setup slack, top | at least -0.39 ns | +0.059 ns | prach_top_place |
| cells, partition at `LANES` = 4 | about 21,000 (2 to 4 lanes) | 18,720 synthesized, 21,609 placed | synthesis, prach_branch_place_6 |
| cells, top's own | about 28,000 | 38,865 synthesized, 49,284 placed | synthesis, prach_top_place |
| outline | twice as wide as tall | 3,942 x 1,971 um | prach_top_place |
| channels between partitions | at most 40 um | 39.68 um | check_targets |
| hold buffers | under 2% of cell area | 0.013% (partition), 0.016% (top), placement stage | check-holdarea |
| static IR drop | 1.6% per rail at the workload's power | estimate only, see runs/ | check-ir-flat |
| mutants caught | 26 of 30, 14 of 20 in control | 24 of 30 (top), 23 of 30 (partition); control passes | CI |
| line and branch coverage | 90% | passes | CI |

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model's checks, the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, the flow at full size through
placement at both levels, the floorplan and scan target check, the sign-off
command's early run on each placed design, and the equivalence check of each
placed netlist against the RTL.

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
