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

**Release 1.1 is the last release signed off at both levels (commits `bb3213d`
and `06088eb`). Release 1.2 is signed off at the partition only; the top is
not signed off at release 1.2.**

Release 1.2 adds a 1.0 ns data and 0.5 ns clock-path transition limit in every
mode at both levels (runs/transition_limits.rst), `scan_en` timed in capture
from the tester protocol (runs/scan_enable.rst), spare cells at both levels for
a later change in metal (runs/spares.rst), and hand-off parasitics from
sign-off's extraction (runs/handoff.rst).

- Partition: a fresh clone at commit `338f107` with an empty build folder gave
  SIGNOFF PASS under the release bars (30 checks), and the project's own checks
  and the shift simulation passed (runs/release.rst). Its clock insertion is
  1.297 ns, over the specification's 1.2 ns budget (open).
- Top: the routed layout of commit `80ee6d2` keeps data transitions over the
  1.0 ns limit, mostly on nets between the partitions' south pins and the band
  and on the configuration broadcast, so sign-off's electrical check fails
  there (signoff/pending, with the attempts and their figures in
  runs/transition_limits.rst). TOP_STATUS
- Open besides: the branch links are stated against the groups' shift
  clocks, whose launch carries the shift clock generator's delay (0.573 ns at
  fast), so their hold reads better than the protocol (review case SE-6; the
  scan enable is launched by a virtual clock and is exact); the integration
  notes (doc/integration.rst) still carry figures of earlier layouts; the
  integration questions listed at their end.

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
