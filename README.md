# Mestre-PRACH

Mestre-PRACH is the repeated-preamble PRACH combiner of an LTE-M satellite base
station. It searches a grid of residual frequency-offset hypotheses across the
repetitions of a preamble for four receive branches, squares and sums the delay
profiles that the correlation engine returns, and sends per-zone peaks to the MAC.
It is built in IHP SG13G2 at 127.5 MHz as four hardened partitions
(`prach_branch`, four lanes and four 512x64 SRAMs each) and a top (`prach_top`,
four more SRAMs), with full scan in five staggered shift groups.

![routed top level](doc/figures/prach_top.png)

The picture is the routed top: the four partitions along the north edge, the
top's SRAM row below them with a gap under each partition's south pins, and the
top's logic band along the south edge.

## Status

**Not signed off.** RTL freeze is declared (see RTL freeze) and the outline is fixed at
3,904 x 1,952 um (7.62 mm2). Both levels are routed to GDS with 0 router
violations, and both full sign-off runs end OPEN, every failure listed. The
partition passes every check but its mutant score (24 of 30 caught, 26
needed). The top passes 27 checks, DRC, LVS, IR, equivalence, the RTL match,
crossings, clocks and mutants among them, and stays open on timing (misses of
up to 0.095 ns in function and BIST, and up to 3.06 ns in shift and capture),
on the port-buffer item that its check reads wrongly for the partitions' pins,
and on the levels check, which waits for the partition's run to pass. The
project's own flat IR estimate also puts the partitions' VDD rails over their
share. Every open item stands in [signoff/pending](signoff/pending) with its
figure and cause.

Figures from commit `c0aa0d9`, from the runs named in
[runs/runs.csv](runs/runs.csv) and the records beside it.

| target | specification | measured | run |
|---|---|---|---|
| subcarriers a partition takes | 839 cycles a repetition | 839 | testbench `+test=workload` |
| core clock, partition (slow, 5% derate, 0.24 ns uncertainty, every mode) | no negative slack | setup +0.003 ns, hold +0.072 ns | partition sign-off |
| core clock, top, function and BIST | no negative slack | setup -0.050 ns (1 path), hold -0.049 ns slow, -0.095 ns fast | top sign-off |
| core clock, top, shift and capture | no negative slack | setup -1.21 ns, hold -3.06 ns | top sign-off |
| top, global and detailed route | no overflow, no violation | none over capacity, 0 violations | prach_top_route_9 |
| cells, partition at `LANES` = 4 | about 21,000 (2 to 4 lanes) | 17,889 synthesized, 23,020 placed | partition sign-off |
| cells, top's own | about 28,000 | 27,912 synthesized, 39,123 placed | top sign-off |
| outline | twice as wide as tall, from 63% starting utilization | 3,904 x 1,952 um, 62.5% of the rows at the floorplan | prach_top floorplan |
| channels between partitions | at most 40 um | 39.68 um | check_targets |
| partition clock insertion (slow) | at most 1.2 ns | 1.173 ns mean | partition sign-off |
| hold buffers | under 2% of cell area | partition 1.58%, top 1.95% | check-holdarea |
| static IR drop, partition | its 0.6% share of 1.6% | 0.163% | partition sign-off |
| static IR drop, top | its 1.0% share of 1.6% | 0.196% | top sign-off |
| static IR drop, both levels added, function | 1.6% per rail | 0.94% on the partitions' VDD rails, over the partition's 0.6% share, with activity estimated at a quarter of the clock on every net (75 mW a partition against 54 mW in the workload); shift 0.43% | check-ir-flat, check-ir-shift |
| DRC and LVS | clean | clean at both levels | sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | top 26 of 30 and 18 of 20; partition 24 of 30 and 17 of 20 | sign-off |
| line and branch coverage | 90% | top 98.0% lines, 94.7% branches; partition 97.0% and 95.3% | sign-off |

## RTL freeze

The RTL is frozen with the top's first routed layout (commit `771badf` holds
its last change, assertions only), and the outline with it: 3,904 x 1,952 um.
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

On a clean checkout of this machine (15 cores) `make ci` took 16
minutes and passed, with the open items of signoff/pending reported as open.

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
