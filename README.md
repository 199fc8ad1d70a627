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

**Not signed off.** The partition (`prach_branch`) is signed off: its full
run gives SIGNOFF PASS with all 30 checks, and the project's own checks and
shift simulation pass. The top (`prach_top`) passes 29 of the sign-off
command's checks (DRC, LVS, IR, equivalence, the RTL match, crossings, clocks,
electrical including a port buffer at every port, levels, mutants and
coverage among them) and every mode's hold and its shift and capture setup,
but its function and BIST setup misses by up to 0.284 ns at the slow corner
on nine endpoints (the branch links' `fe_valid`, the profile input into the
power combiner, the configuration acknowledge). Its record check also failed
in that run, because runs/signoff.csv still held the figures of the layout
before; the file now holds this run's. Of the project's own checks at the top,
the hold-cell area (2.28% against 2%) and the flat timing fail, and the other
checks and all netlist simulations pass. Every open item stands in
[signoff/pending](signoff/pending) with its figure and cause, and the run
record runs/prach_top_closure.rst has the attempts behind them.

Figures from the full sign-off runs of a clean checkout at commit `1c22c63`
(the partition) and `f4a31e2` (the top), whose layouts are those of the
current commit, recorded in [runs/signoff.csv](runs/signoff.csv) and
[runs/runs.csv](runs/runs.csv) with the records beside them.

| target | specification | measured | run |
|---|---|---|---|
| subcarriers a partition takes | 839 cycles a repetition | 839 | testbench `+test=workload` |
| core clock, partition, every mode (slow, 5% derate, 0.24 ns uncertainty) | no negative slack | setup +0.003 ns (function), +0.814 ns (test); hold +0.072 ns at fast | partition sign-off, PASS |
| core clock, top, function and BIST | no negative slack | setup -0.284 ns at slow (9 endpoints), +2.408 ns at fast; hold +0.358 ns slow, +0.109 ns fast | top sign-off, open |
| shift clocks, top, shift and capture | no negative slack | setup +1.118 ns; hold +0.229 ns slow, +0.097 ns fast | top sign-off |
| port budgets | as the specification's tables | held by the constraints, sdc check passes at both levels | sign-off |
| partition clock insertion (slow) | at most 1.2 ns | 1.173 ns mean | partition sign-off |
| cells, partition at `LANES` = 4 | about 21,000 | 18,716 synthesized (17,889 logic), 23,020 placed | partition sign-off |
| cells, top's own | about 28,000 | 28,672 synthesized (27,021 logic), 41,056 placed | top sign-off |
| cells, all levels | about 112,000 | 98,577 logic cells synthesized | top sign-off |
| outline | twice as wide as tall, at most 7,620,608 um2 | 3,904 x 1,952 um, 65.7% of the band's rows at the floorplan | top floorplan |
| channels between partitions | at most 40 um | 39.68 um, no cells | check_targets, check-channels |
| layers | Metal2 to TopMetal1 for signals, TopMetal2 for supply | as targeted; TopMetal2 spacing passes | check_targets, check-tm2 |
| static IR drop, function | under 2% per rail at 1.25 times the peak workload's power, so 1.6% at its own power; shared as 0.6% partition and 1.0% top | partition 0.166%, top 0.917% (ten taps per rail); both added 0.978% VDD, 0.521% VSS | sign-off, check-ir-flat |
| static IR drop, shift (estimated staggered shift) | under 2% per rail, same split | both added 0.350% VDD | check-ir-shift |
| hold buffers | under 2% of cell area | partition 1.58%, top 2.28% | check-holdarea |
| DRC and LVS | clean, no waiver | clean at both levels | sign-off |
| routing | no violation | 0 at both levels | sign-off |
| mutants caught (sign-off's bar, not the specification's) | 26 of 30, 14 of 20 in control | partition 29 of 30 and 18 of 20; top 26 of 30 and 18 of 20 | sign-off |
| line and branch coverage (sign-off's bar, not the specification's) | 90% | partition 97.2% and 95.3%; top 97.9% and 94.5% | sign-off |
| netlist simulations | pass | shift through all 16 chains at both levels, X check, BIST of 20 banks with a planted fault, ordered capture: all pass | make signoff |

## Release 1.0

Release 1.0 is declared from the final layouts at commit `2a2d830`: the
partition signed off and the top not, with the misses listed above. Each
level was rebuilt and signed off from a clean checkout with `make signoff`,
then judged with `signoff run --release` (runs/release.rst). The partition's
release verdict is SIGNOFF PASS (30 checks); the top's is FAIL, on its function setup alone
(30 checks pass). The hand-off of both levels (`make handoff`) was written
from the same layouts (runs/handoff.rst).

## RTL freeze

The RTL is frozen with the top's first routed layout, and the outline with it:
3,904 x 1,952 um. One change followed, with the sign-off report as its reason:
each partition takes its configuration and BIST command from port registers of
its own, with no cycle added (specification, Partition port registers), and
the readout's reset assertion starts at a reset's second falling edge.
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

On a clean checkout of this machine (15 cores) `make ci` took 17
minutes and passed at commit `f4a31e2`, with the open items of signoff/pending
reported as open.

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
