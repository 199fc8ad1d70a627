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

**Release 1.3 is declared at commit `8a7eab7`. A fresh clone at that commit
with an empty build folder gave SIGNOFF PASS under the release bars at both
levels, the top's with the frozen check passing against release 1.2's top,
and the project's own checks and netlist simulations passed at both
(runs/release.rst). One specification target is open: the partition's clock
insertion.**

Release 1.3 adds `STATUS[5]`, which shows whether the top is synchronised to
the profile stream, as a change in the metal and via layers only on release
1.2's layouts (runs/status_synchronised.rst). The top's change wires 21 of its
414 spare cells and routes 51 nets again; no cell moved, and the base layers,
pins and outline are release 1.2's. The partition is release 1.2's. Its
hand-off is written by `make eco-handoff` (runs/handoff.rst).

Release 1.2, at commit `48e28f1`, added a 1.0 ns data and 0.5 ns clock-path
transition limit in every mode at both levels (runs/transition_limits.rst),
`scan_en` timed in capture from the tester protocol and the branch links
launched from each group's edge (runs/scan_enable.rst), spare cells at both
levels for a later change in metal (runs/spares.rst), and hand-off parasitics
from sign-off's extraction.

- The top's transitions, the last miss of release 1.2's first layouts, came
  from the partitions' outputs, all driven by `buf_1` against a 10 fF load,
  and from weak repair cells on the band's long nets. The partition now loads
  its outputs with 0.1 pF, the top's wire to its first buffer, and the routed
  repair sizes a long net's driver before it adds a buffer (run record
  Transition limits).
- The holding bit of `STATUS[5]` joins a scan chain about 6.5 mm from it,
  through 9 spare buffers, because the nearby chain ends may not take a
  register without a reset and the chains' balance rule was kept. It meets
  every limit.
- Open: the partition's clock insertion is 1.257 ns at slow against the
  specification's 1.2 ns (specification, Partition clock insertion). Sign-off
  holds no limit on it, so it is not in signoff/pending.

Figures: both levels from release 1.3's release run at commit `8a7eab7`
(`make eco-signoff`), unless a row names another run; the partition's layout
is release 1.2's. runs/signoff.csv holds sign-off's figures; runs/runs.csv
and the records beside it give each run.

| target | specification | measured | run |
|---|---|---|---|
| subcarriers a partition takes | 839 cycles a repetition | 839 | testbench `+test=workload` |
| core clock, partition, every mode (slow, 5% derate, 0.24 ns uncertainty) | no negative slack | setup +0.434 ns at slow, hold +0.062 ns at fast | partition release run |
| core clock, top, function and BIST | no negative slack | setup +0.098 ns at slow, +2.375 ns at fast; hold +0.325 ns slow, +0.100 ns fast | top release run |
| shift clocks, top, shift and capture | no negative slack | setup +1.389 ns at slow; hold +0.325 ns slow, +0.109 ns fast | top release run |
| flat timing, top with its partitions' netlists | no negative slack in any mode | function and BIST setup +0.106 ns at slow, hold +0.056 ns at fast; shift and capture setup +1.385 ns, hold +0.109 ns | check-flat-timing |
| scan enable between shift and capture | timed at every group by the tester protocol | hold at `u_branch0` +3.19 ns slow, +1.94 ns fast; setup to the top's next edge +8.17 ns at slow | check-flat-timing, capture |
| transitions | data at most 1.0 ns, clock paths 0.5 ns, every mode | no pin over either limit at either level | sign-off electrical, check-clockslew |
| port budgets | as the specification's tables; test modes by the tester protocol | sdc check passes at both levels | sign-off |
| partition clock insertion (slow) | at most 1.2 ns | 1.257 ns, **open** | partition release run |
| spare cells | clusters on a grid, every register within 300 um | partition 17 clusters, 340 cells, 5,891 um2 (1.49%); top 18 clusters, 414 cells, 8,165 um2 (1.10%), of which release 1.3 uses 21 | spares stage, check-holdarea |
| cells, partition at `LANES` = 4 | about 21,000 | 18,671 synthesized (17,845 logic), 23,969 placed | partition release run |
| cells, top's own | about 28,000 | 28,928 synthesized (release 1.3's RTL), 43,594 placed | top release run |
| cells, all levels | about 112,000 | 98,655 logic cells synthesized | top release run |
| outline | twice as wide as tall, at most 7,620,608 um2 | 3,904 x 1,952 um | top floorplan |
| channels between partitions | at most 40 um | 39.68 um, no cells | check-channels |
| layers | Metal2 to TopMetal1 for signals, TopMetal2 for supply | as targeted; TopMetal2 spacing passes | check-tm2 |
| static IR drop, function | under 2% per rail at 1.25 times the peak workload's power, so 1.6% at its own power; shared as 0.6% partition and 1.0% top | partition 0.220%, top 0.932% by sign-off; both added 0.996% VDD, 0.529% VSS | sign-off, check-ir-flat |
| static IR drop, shift (estimated staggered shift) | under 2% per rail, same split | both added 0.361% VDD, 0.204% VSS | check-ir-shift |
| hold buffers | under 2% of cell area | partition 1.823%, top 1.638% (spares counted apart) | check-holdarea |
| DRC and LVS | clean, no waiver | clean at both levels | sign-off |
| routing | no violation | 0 at both levels | sign-off |
| mutants caught (sign-off's bar, not the specification's) | 26 of 30, 14 of 20 in control | partition 29 of 30 and 18 of 20; top 26 of 30 and 18 of 20 | sign-off |
| line and branch coverage (sign-off's bar, not the specification's) | 90% | partition 97.2% and 95.3%; top 98.0% and 94.6% | sign-off |
| netlist simulations | pass | shift through all 16 chains at both levels, X check, BIST of 20 banks with a planted fault, ordered capture: all pass | make eco-signoff |

## Release 1.2

Release 1.2 is declared from the layouts of commit `48e28f1`. A fresh clone at
that commit gave SIGNOFF PASS under the release bars at both levels (30 checks
at the partition, 31 at the top), and the project's own checks and netlist
simulations passed (runs/release.rst, section Release 1.2). Its hand-off is
recorded in runs/handoff.rst. Release 1.3 starts from its layouts, and make
rebuilt them unchanged at commit `8a7eab7`.

## Release 1.1

Release 1.1 is declared from the layouts of commit `06088eb` (the top) and
`bb3213d` (the partition, whose inputs are the same at both commits). In a
clone of the project, `make signoff` with the release bars
(`SIGNOFF_FLAGS=--release`) rebuilt each level to GDS and gave SIGNOFF PASS at
both levels, with 30 checks at the partition and 31 at the top, and the
project's own checks and netlist simulations passed at both
(runs/release.rst, section Release 1.1). Its hand-off views were not written
again after release 1.0's.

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
(through `.ci/run`) took 20.9 minutes and passed at commit `bcbe1d4`.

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
applies the patch to a copy of the sources and synthesizes that copy
(`make eco-synth`), lays the change on the top's spares (`make eco-layout`,
`make eco-gds`, in build/prach_top_eco/), runs the partition's own sign-off
unless a run of it is newer than its GDS, and runs the sign-off command on
signoff/prach_top_eco.toml with the project's own checks and netlist
simulations (runs/status_synchronised.rst). `make eco-bench` runs every
testbench run on the patched copy in both simulators. `make eco-handoff`
writes the patched top's views into build/handoff/prach_top_eco/, and
`make eco-handoff-timing` times them from the views alone, with the
partition's from `make handoff LEVEL=prach_branch`.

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
