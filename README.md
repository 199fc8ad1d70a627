# Mestre-PRACH

Mestre-PRACH is the repeated-preamble PRACH combiner of an LTE-M satellite base
station. It searches a grid of residual frequency-offset hypotheses across the
repetitions of a preamble for four receive branches, squares and sums the delay
profiles that the correlation engine returns, and sends per-zone peaks to the MAC.
It is built in IHP SG13G2 at 127.5 MHz as four hardened partitions
(`prach_branch`, four lanes and four 512x64 SRAMs each) and a top (`prach_top`,
four more SRAMs), with full scan in five staggered shift groups.

![release 1.4's top without its supply nets](doc/figures/signal_prach_top_1.4.png)

The picture is release 1.4's routed top with the supply nets hidden: the four
partitions along the north edge under the two-row port buffer strip, the top's
SRAM row below them with a gap under each partition's south pins, and the
top's logic band along the south edge.

## Status

**Release 1.4 (commit `fde42f4`) stays the declared release. The RTL of record
now mends four faults of release 1.4's top RTL (runs/rtl_faults.rst). Its
layout at commit `4c390b1`, built in a fresh clone with an empty build folder,
gave SIGNOFF PASS under the release bars at both levels, and the netlist
simulations, flat timing, IR and transition checks passed, but the top's hold
cells take 2.978% of its cell area against the specification's 2%, so release
1.5 is not declared (runs/release.rst, section Release 1.5 candidate). Open:
the top's hold cells and the partition's clock insertion.**

The mended RTL changes only the top, and no port of either level:

- The record FIFO's write buffer holds two records, so that a zone cut short
  at lag 838, which completes one or two cycles after the zone before it,
  loses neither record (specification, Record FIFO).
- A BIST request holds only a partition that no other partition is ahead of,
  and waits until every partition has read out the same windows, so front
  ends out of step can't hang the datapath (specification, Memory BIST).
- The TAP takes the BIST status as one word by a toggle handshake, so a
  capture that shows done holds the run's bank fail bits (interface
  reference, MBIST data register).
- The APB reset reaches the configuration load only through a synchronizer,
  so a reset can't split a load (specification, Clock gating).

The partition's RTL, netlist and layout are release 1.4's. The top was laid
out again, with its core reset synchronizer and a buffer of the partitions'
resets beside the reset pin, each scan chain ending on a flop with a reset,
and long straight nets near the transition limit split by the routed ECO. On
that layout sign-off reads setup +0.058 ns and hold +0.100 ns at the top and
231.33 mW for the block at the workload; the ECO's hold repair left 1,991 hold
cells (461 in release 1.4), whose cause is not yet found. The testbench gained the runs that showed
each fault (`zone_tail`, now part of `records`, `bist_skew` and
`bist_capture`) and counts wrong tags to the counters' saturation (`control`).

Release 1.4 recovered power with release 1.3's function, with clock gates on
the register groups that load in part of the cycles (31 in each partition, 62
at the top with the mended RTL), clock tree leaves sized to their load and a power
recovery stage (specification, Clock gating; review cases CG-1 to CG-13 in
doc/design_review.rst). Its breakdown against release 1.3 (runs/power_recovery.rst):

| part (mW at the workload) | release 1.3 | release 1.4 | change |
|---|---|---|---|
| partition, each: total | 55.26 | 46.74 | -15.4% |
| partition: registers | 18.60 | 15.19 | -18.3% |
| partition: clock tree | 8.10 | 4.20 | -48.2% |
| partition: logic | 8.55 | 7.35 | -14.1% |
| partition: SRAMs | 20.00 | 20.00 | 0 |
| top's own cells: total | 73.52 | 43.07 | -41.4% |
| top: registers | 37.00 | 19.97 | -46.0% |
| top: clock tree | 17.76 | 6.93 | -61.0% |
| top: logic | 16.65 | 14.07 | -15.5% |
| top: SRAMs | 2.11 | 2.11 | 0 |
| **whole block** | **294.57** | **230.05** | **-21.9%** |

Power is sign-off's figure over the steady window of `+test=workload +seed=1`
at the typical corner, the partitions counted in the top's figure; release
1.3's layouts were measured again in that window, since its top had taken the
whole run (292.06 mW).

- Registers, clock tree and logic are sign-off's sequential, clock and
  combinational figures. The SRAMs' 82.1 mW (20.0 mW a partition and 2.1 mW
  at the top) is their accesses' own: a bank is enabled only in a cycle that
  reads or writes it.
- Open: the partition's clock insertion is 1.331 ns at slow against the
  specification's 1.2 ns (1.257 ns in release 1.3). The gates add a stage to
  the branches behind them and the sized leaves about 30 ps (specification,
  Partition clock insertion). Sign-off holds no limit on it, so it is not in
  signoff/pending.
- The mended RTL's layout draws 231.33 mW: the four partitions' 46.74 mW
  each and 44.36 mW in the top's own cells, against 43.07 mW in release 1.4.
- Sign-off's mutants of the mended top are 26 of 30 and 18 of 20 in control,
  at the bar for all; the survivors are listed in runs/rtl_faults.rst.

Figures: both levels from release 1.4's release run at commit `fde42f4`,
unless a row names another run. The mended RTL's layout at commit `4c390b1`
meets every row but the top's hold cells (2.978%); its figures are in
runs/release.rst, section Release 1.5 candidate. runs/signoff.csv holds sign-off's figures;
runs/runs.csv and the records beside it give each run.

| target | specification | measured | run |
|---|---|---|---|
| subcarriers a partition takes | 839 cycles a repetition | 839 | testbench `+test=workload` |
| block power at the workload | at least 15% under release 1.3's 294.57 mW, so at most 250.38 mW | 230.05 mW, 21.9% under | top release run |
| core clock, partition, every mode (slow, 5% derate, 0.24 ns uncertainty) | no negative slack | setup +0.144 ns at slow, hold +0.049 ns at fast | partition release run |
| core clock, top, function and BIST | no negative slack | setup +0.128 ns at slow, +2.432 ns at fast; hold +0.320 ns slow, +0.098 ns fast | top release run |
| shift clocks, top, shift and capture | no negative slack | setup +1.017 ns at slow; hold +0.314 ns slow, +0.094 ns fast | top release run |
| flat timing, top with its partitions' netlists | no negative slack in any mode | function and BIST setup +0.152 ns at slow, hold +0.052 ns at fast; shift and capture setup +1.406 ns, hold +0.052 ns | check-flat-timing |
| scan enable between shift and capture | timed at every group by the tester protocol | hold at `u_branch0` +6.79 ns slow, +3.27 ns fast; setup to the top's next edge +2.34 ns at slow | check-flat-timing, capture |
| transitions | data at most 1.0 ns, clock paths 0.5 ns, every mode | no pin over either limit at either level; worst clock pin 0.414 ns (partition), 0.213 ns (top) | sign-off electrical, check-clockslew |
| port budgets | as the specification's tables; test modes by the tester protocol | sdc check passes at both levels | sign-off |
| partition clock insertion (slow) | at most 1.2 ns | 1.331 ns, **open** | partition release run |
| spare cells | clusters on a grid, every register within 300 um | partition 17 clusters, 340 cells, 5,891 um2 (1.60%); top 18 clusters, 414 cells, 8,165 um2 (1.21%) | spares stage, check-holdarea |
| cells, partition at `LANES` = 4 | about 21,000 | 16,506 synthesized (15,983 logic), 21,771 placed | partition release run |
| cells, top's own | about 28,000 | 22,338 synthesized, 35,839 placed | top release run |
| cells, all levels | about 112,000 | 85,489 logic cells synthesized; the gates took out the registers' load selects | top release run |
| outline | twice as wide as tall, at most 7,620,608 um2 | 3,904 x 1,952 um | top floorplan |
| channels between partitions | at most 40 um | 39.68 um, no cells | check-channels |
| layers | Metal2 to TopMetal1 for signals, TopMetal2 for supply | as targeted; TopMetal2 spacing passes | check-tm2 |
| static IR drop, function | under 2% per rail at 1.25 times the peak workload's power, so 1.6% at its own power; shared as 0.6% partition and 1.0% top | partition 0.186%, top 0.780% by sign-off; both added 0.866% VDD, 0.448% VSS | sign-off, check-ir-flat |
| static IR drop, shift (estimated staggered shift, every gate open) | under 2% per rail, same split | both added 0.347% VDD, 0.195% VSS | check-ir-shift |
| hold buffers | under 2% of cell area | partition 0.732%, top 1.696% (spares counted apart) | check-holdarea |
| DRC and LVS | clean, no waiver | clean at both levels | sign-off |
| routing | no violation | 0 at both levels | sign-off |
| mutants caught (sign-off's bar, not the specification's) | 26 of 30, 14 of 20 in control | partition 29 of 30 and 19 of 20; top 26 of 30 and 18 of 20 | sign-off |
| line and branch coverage (sign-off's bar, not the specification's) | 90% | partition 97.3% and 95.3%; top 98.0% and 94.3% | sign-off |
| netlist simulations | pass | shift through all 16 chains at both levels, X check, BIST of 20 banks with a stuck cell in bank 9 and in bank 19, ordered capture with clock gates: all pass | make signoff |

## Releases and how each is rebuilt

Each release is rebuilt in a clone at its commit with an empty build folder
and the lock copied in. The lock holds the limits, which are the same at every
release's commit.

| release | commit | rebuilt by | sign-off at its release |
|---|---|---|---|
| 1.5 candidate, not declared | `4c390b1` | as 1.4 | SIGNOFF PASS at both levels; the top's hold cells 2.978%, over the 2% target |
| 1.4 | `fde42f4` | `make signoff LEVEL=prach_branch`, then `LEVEL=prach_top`, with `SIGNOFF_FLAGS=--release` | SIGNOFF PASS at both levels |
| 1.3 | `8a7eab7` | `make eco-signoff SIGNOFF_FLAGS=--release` (release 1.2's layouts and the change in metal) | SIGNOFF PASS at both levels |
| 1.2 | `48e28f1` | `make signoff` at each level | SIGNOFF PASS at both levels |
| 1.1 | `06088eb` (top), `bb3213d` (partition) | `make signoff` at each level | SIGNOFF PASS at both levels |
| 1.0 | `2a2d830` | `make signoff`, then `signoff run --release` | partition PASS, top not signed off |

Release 1.3 changed the top in metal on release 1.2's layouts, with the RTL
and testbench change as a patch in eco/ (runs/status_synchronised.rst). From
release 1.4 on that change is in the RTL and testbench, and the patch, the
stage of the change in metal and the `eco-*` targets stay at commit `8a7eab7`.
Release 1.2 added the transition limits, `scan_en` timed in capture, spare
cells and hand-off parasitics from sign-off's extraction. Release 1.1 and 1.0
are described in runs/release.rst.

## RTL freeze

The RTL is frozen with the top's first routed layout, and the outline with it:
3,904 x 1,952 um. One change followed, with the sign-off report as its reason:
each partition takes its configuration and BIST command from port registers of
its own, with no cycle added (specification, Partition port registers), and the
readout's reset assertion starts at a reset's second falling edge. After
release 1.0 the power combiner's first stage takes the squarer's cross product
as two 4 x 8 products, within the same two stages, because that stage missed
setup by 0.198 ns at the top (runs/prach_top_release11.rst). Release 1.4 adds
the clock gates, with release 1.3's power breakdown as their reason
(runs/power_recovery.rst). After release 1.4 the RTL mends four faults of the top,
each shown by a failing testbench run or sign-off check (runs/rtl_faults.rst). The specification (doc/plan.rst, RTL freeze) lists
the last changes and their reasons. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in runs/.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model's checks, the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, the flow at full size (both levels
through detailed routing, and the partition's views), the floorplan and scan
target check, a gate that fails on router violations or negative slack that
signoff/pending doesn't list, the sign-off command's early run on each placed
design, and the equivalence check against the RTL of each level's final
netlist, the one that the last layout stage (`final`) writes after the routed
ECO and the power recovery. It also runs `bist_skew` and `bist_capture`, the
testbench runs that sign-off's bench leaves out, in the four-state simulator.

On a clean checkout of this machine (15 cores) with an empty HOME, `make ci`
(through `.ci/run`) took 18.2 minutes and passed at commit `c307780`, whose
code and flow are those of the commits after it.

`make signoff LEVEL=prach_branch`, then `make signoff LEVEL=prach_top`,
rebuild each level to GDS, run the sign-off command and the project's own
checks and netlist simulations on it (shift through every chain, a four-state
check after reset, and at the top BIST of all 20 banks with a stuck cell in a
partition's bank and in a top bank, and the ordered capture with clock gates
opened and shut by the shifted state); they run outside CI. `make handoff LEVEL=...`
collects the views that chip integration needs (doc/integration.rst).

The testbench runs with the probes of tb/prach_probes.sv in the project's own
simulations (the targets of tools/sim.mk), and without them in the
sign-off command's bench, which may not reach inside the design; the checks
that need them are listed in runs/bench_amendment.rst.

`scripts/power_breakdown.py` reads a sign-off run's power and activity and
prints its power by unit, register group, clock tree level and clock gate
(runs/power/). `make figures` draws the pictures of a release's layouts in
doc/figures/: each level without its supply nets, and the workload's power
density over the die.

Other targets: `make place LEVEL=prach_branch` (or any stage: `synth`,
`floorplan`, `pdn`, `place`, `cts`, and the later ones up to `recover` and `final`), `make abstract`,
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
