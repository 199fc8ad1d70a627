Power recovery of release 1.4
=============================

Release 1.4 cuts the block's power at the workload from 294.57 mW to 230.05 mW
(21.9% less), with release 1.3's function, the same period and outline, and every
sign-off check passing. The partition went from 55.26 to 46.74 mW and the
top's own cells from 73.52 to 43.07 mW. The figures of release 1.4 are those
of its release run (run record Releases, section Release 1.4), and the steps
in between were measured on the runs named in each section.

Measure
-------

Power is sign-off's figure: the final netlist simulated through
``+test=workload +seed=1``, the activity of every pin between the figures
``steady_start_ns`` and ``steady_end_ns`` (33,257 to 212,060 ns), the typical
corner and the 7.84 ns period on the layout's extracted parasitics. The
partition took this window before. The top took the whole run, and takes the
same window from commit ``aa76d87`` on (``[power]`` of its configuration).

Release 1.3's layouts were measured again in that window with ``signoff run
signoff/prach_top_eco.toml --only power`` in a clone of commit ``6ace261``,
with the window added to its configuration and the layouts of release 1.3's
release run. The partition's figure is that release run's own::

   note: activity is counted from 33257 to 212060 ns of the run's 247027
   note: each prach_branch counts with the 55.26 mW of its own run
   figures: power_mw=294.57

The whole run had given 292.06 mW. The target is therefore at most
250.38 mW, 85% of 294.57 mW.

Baseline
--------

Release 1.3's change was applied to the RTL and testbench of record (commit
``792a785``), and both levels were built from them by the normal flow and
signed off in a clone of commit ``aa76d87`` (``make signoff`` with the
release bars, 60 minutes). The partition's RTL did not change, and its layout
was release 1.3's, DEF for DEF. The top gave 294.91 mW.

============  ============  ===========================================================
level         verdict       what failed
============  ============  ===========================================================
prach_branch  SIGNOFF PASS  nothing (30 checks)
prach_top     SIGNOFF FAIL  crossings, electrical, record
============  ============  ===========================================================

Two chains of the top's new placement ended on APB registers, one of them the
configuration request, which only its synchronizer may take, and a
``buf_1`` of the ``test_mode`` tree fed a repeater that the routed ECO had
just sized to a ``buf_8`` at 1.09 ns. Commit ``f025367`` ends every chain on a
core register, and ``cef5427`` sizes a drive-1 cell on a constant tree from
150 um of wire. The record failed on the new figures, which the release's own
record replaces. The project's checks and netlist simulations passed on the
baseline.

Where the power went
--------------------

Release 1.3, by unit and register group (the breakdowns of release 1.3 and
1.4 in full are ``runs/power/``, written by ``scripts/power_breakdown.py``):

=====================================  ========  ======================================================
part                                   mW        reading
=====================================  ========  ======================================================
partition SRAMs (each)                 20.00     four banks, a read or write in each cycle the schedule
                                                 needs one, nothing in the others
partition registers                    18.60     3,169 flops at about 5.9 uW; the lanes' 2,505 draw 15.86
partition clock tree                   8.10      618 cells, 473 of them ``buf_8``, 342 of those leaves
partition logic                        8.55
top registers                          37.00     6,411 flops, most at 5.0 to 5.6 uW, their clock pins'
                                                 power with the data still
top clock tree                         17.76     999 cells, 1,147 ``buf_8`` and 132 ``buf_16`` in all
top logic                              16.65
top SRAMs                              2.11
=====================================  ========  ======================================================

The SRAMs' figure is their accesses' own: the Liberty gives 69 to 80 pJ an
access and none without ``A_MEN``, and the bank schedule enables a bank only
in a cycle that reads or writes it. The registers and the trees were taken
first.

Registers that load in part of the cycles
-----------------------------------------

The lanes' pair, slot, sum and word registers load in every second cycle or
fewer (``rot_valid`` and ``rot_sc[0]`` at 0.50, ``issued_d1`` and
``slot_valid`` at 0.499, ``word_valid`` at 0.257), the subcarrier 838
registers in one cycle of 839, the BIST copies and the phasor generator's
registers almost never at the workload. At the top the hypothesis
accumulators' seven register groups load at 0.106 to 0.160, the correlation
outputs at 0.213, the configuration fields once a configuration, and the
status holding register at 0.054. The multiplier, product and rotation stages
and the input buffer load in every cycle of a sustained replay and were left
as they were. The fractions are the duty of the group's load condition in
release 1.3's activity.

Commit ``2066aa7`` gates 31 groups in each partition and 61 at the top, each
with ``scan_en`` as its test enable (specification, Clock gating). Commit
``37bfb61`` takes the APB reset out of the configuration load's gate enables
(review case CG-3). The review of the gates is doc/design_review.rst, cases
CG-1 to CG-13.

Clock tree leaves
-----------------

Commit ``671e5bb`` sizes each leaf after the tree build to the smallest drive
of its kind that keeps 0.15 ns at its loads at slow. On release 1.3's
partition (RTL unchanged, run in its own folder from the spares stage) the
leaves went from ``buf_8`` and ``inv_8`` to 337 ``buf_2``, 112 ``inv_2``, 8
``buf_4`` and 3 ``inv_4``, and the partition, with the power recovery below,
drew 51.93 mW against 55.26 mW, its clock tree 5.21 mW against 8.10 mW. The
mean register arrival at the clock stage rose from 1.199 to 1.226 ns. On the
gated partition the stage sizes 453 leaves (282 ``inv_2``, 135 ``buf_2``, 20
``buf_4``, 16 ``inv_4``), and on the gated top 841 (667 ``buf_2``, 166 ``buf_4``, 8 kept at ``buf_8``), before the top balances its registers to the partitions.

Power recovery
--------------

The ``recover`` stage (commit ``671e5bb``, margins in ``4d59d29``) follows the
routed ECO. On release 1.3's partition it resized 849 cells and took 0.2% of
the cell area with every scene kept. On the gated partition it took the cell
area from 375,737 to 373,275 um2 and left setup at +0.144 ns. On the gated
top's first run it resized 3,051 cells, but routing the changed nets cost 24 ps
more than the recovery allowed for and left three transitions over the limit,
so the stage took the round back. With 0.10 ns of margin and the transitions
mended after it, the next run kept 1.9% of the top's cell area (687,082 to
673,982 um2). In release 1.4's release run the router's recovery was taken back whole by its own check, since one path fell under the
0.10 ns margin (setup +0.128 ns before it), and the stage kept only the transition repair after it
(681,222 to 681,298 um2). The top's release layout therefore has no cell sized down by the stage.

Changes that the gated layouts needed
-------------------------------------

* The partition's routed ECO met 92 transitions over the limit, long nets
  round the SRAM stack whose drivers the repairs had left small. Mending them
  sized drivers up, which left hold 8 ps short at the fast corner, and the
  round was taken back, so sign-off's electrical check failed on three pins
  (1.35 ns at ``load_slew5782/A``). Commit ``2096e8a`` repairs hold in such a
  round and keeps it where setup and hold stay met; the next round reaches the
  hold target (0.048 ns at fast).
* On the gated top the routed ECO's round for setup also padded every hold
  end below the full 0.1 ns margin, with 1,308 hold buffers, and the hold
  cells reached 2.223% of the cell area (project check, limit 2%). Commit
  ``29379c4`` aims hold only 0.02 ns past its target where hold already meets
  it: the same layout took 461 and ended at 1.696%.

Result
------

Release 1.4 against release 1.3, by level and part (mW, each sign-off's own
figures, the top's own cells without its partitions):

==================================  ==============  ===========  ===========  =======
level                               figure          release 1.3  release 1.4  change
==================================  ==============  ===========  ===========  =======
partition, each                     total           55.263       46.743       -15.4%
partition, each                     internal        44.264       37.528       -15.2%
partition, each                     switching       10.992       9.209        -16.2%
partition, each                     leakage         0.007        0.006        -8.5%
partition, each                     clock           8.105        4.201        -48.2%
partition, each                     sequential      18.603       15.192       -18.3%
partition, each                     combinational   8.554        7.350        -14.1%
partition, each                     macro (SRAMs)   20.002       20.000       0.0%
top, its own cells                  total           73.518       43.072       -41.4%
top, its own cells                  internal        49.431       25.432       -48.6%
top, its own cells                  switching       24.076       17.630       -26.8%
top, its own cells                  leakage         0.011        0.010        -9.5%
top, its own cells                  clock           17.763       6.929        -61.0%
top, its own cells                  sequential      36.997       19.965       -46.0%
top, its own cells                  combinational   16.652       14.072       -15.5%
top, its own cells                  macro (SRAMs)   2.106        2.106        0.0%
whole block                         total           294.570      230.046      -21.9%
==================================  ==============  ===========  ===========  =======

Internal, switching and leakage split the total one way, and clock, sequential, combinational
and macro another. The top's own figures are sign-off's less its four partitions at their own
run's power (55.263 and 46.743 mW). Units, with release 1.3's first:

=========================================  ===========  ===========
unit                                       release 1.3  release 1.4
=========================================  ===========  ===========
partition lanes (4, summed)                43.636       40.387
partition clock tree                       7.873        3.787
partition readout                          0.915        0.504
partition phasor generator                 0.591        0.135
top clock tree                             17.668       6.654
top hypothesis accumulators (3 compare)    14.437       6.816
top hypothesis accumulator (last)          5.257        1.941
top downlink feedthrough                   10.626       10.140
top power combiner                         9.316        8.796
top port registers (4)                     2.018        0.359
top correlation outputs (4)                3.661        1.639
top status counters                        1.277        0.064
top APB registers                          0.951        0.068
top record FIFO                            1.138        0.544
=========================================  ===========  ===========

The registers by group with their load fractions, the clock tree by level and
cell, and every clock gate with what it gates are in ``runs/power/``
(release 1.3 and release 1.4 at both levels).

What still holds
----------------

Release 1.4's release run (run record Releases, section Release 1.4): SIGNOFF PASS at both levels
under the release bars, 30 checks at the partition and 31 at the top, and:

=================================  ====================================================
check                              result
=================================  ====================================================
hold cells                         partition 0.732%, top 1.696% of cell area (limit 2%)
setup and hold, every mode         partition +0.144 / +0.049 ns, top +0.128 / +0.094 ns
clock-path transition              at most 0.414 ns (partition), 0.213 ns (top),
                                   limit 0.5 ns
flat timing, both levels           every mode at both corners; function and BIST setup
                                   +0.152 ns at slow, hold +0.052 ns at fast
scan enable in capture (flat)      hold at ``u_branch0`` +6.791 ns slow, +3.270 ns fast;
                                   setup to the top's next edge +2.335 ns slow
static drop, function              both levels added 0.866% ``VDD``, 0.448% ``VSS``
                                   (limit 1.6% at the workload's power, 2% at 1.25
                                   times it); sign-off 0.186% and 0.780%
static drop, shift (estimate)      0.347% ``VDD``, 0.195% ``VSS``
netlist simulations                shift through 16 chains at both levels, X check,
                                   BIST clean and with a stuck cell in bank 9 and in
                                   bank 19, ordered capture with the gate cells: pass
testbench (both simulators)        11 runs in Verilator, 11 four-state and 11 from a
                                   random start in the other simulator: all pass at
                                   commit 37bfb61 (the RTL of the release)
=================================  ====================================================

The IR limit is held at 1.25 times the new peak power as before, since the drop is linear in
current and the check runs at the workload's power. ``bench_repetition_cycles`` stays 839. The
capture simulation's new cells were seen to fail with ``CAPTURE_FAULT=+gates_open``, which forces
the two shut gates open by their test enable::

   capture: u_correlation_output1.out_first 1, expected 0 (gate shut on u_branch1's corr_valid)
   capture: u_branch3.u_readout.corr_first 1, expected 0 (gate shut on lane 0's word_valid)

The scan enable reaches 185 more test enables than before (the gates' ``SCE``), where a gate's
clock pin leads its registers, so its setup to the top's next edge fell from +8.165 to
+2.335 ns at slow.

Shift and BIST
--------------

In ``shift`` every gate is open, so every register is clocked as before, and
the gates add 31 cells to each partition and 61 to the top. The shift IR
estimate (``check-ir-shift``, every flop and its logic at half the 25 MHz
shift rate) reads 0.347% ``VDD`` and 0.195% ``VSS`` for both levels added, against 0.361% and 0.204% in release 1.3, at 109.5 mW for the top with its partitions and 19.1 mW a partition (113.4 and 19.4 mW before), so the gates move no power into shift. BIST runs the banks at the core clock with the
datapath idle, where the gated groups are shut but the read registers, which
open on each BIST read. Sign-off measures power at the workload only, so
BIST's power was not measured.

Pictures
--------

``doc/figures/`` holds, for both levels, the layout with the supply nets
hidden (``flow/lib/picture_signal.tcl``) and the workload's power density
(``scripts/power_map.py``, 20 um bins at the partition, 40 um at the top, one
colour scale for both releases of a level), each titled with its release:

* ``signal_prach_branch_1.3.png``, ``signal_prach_branch_1.4.png``,
  ``signal_prach_top_1.3.png``, ``signal_prach_top_1.4.png``
* ``power_prach_branch_1.3.png``, ``power_prach_branch_1.4.png``,
  ``power_prach_top_1.3.png``, ``power_prach_top_1.4.png``

Release 1.3's are drawn from its release run's layouts (the top's after the
change in metal) and the power of the measure above, release 1.4's from its
release run.

Open and unchecked
------------------

* The partition's clock insertion is 1.331 ns at slow against the specification's 1.2 ns
  (1.257 ns in release 1.3); see the specification, Partition clock insertion. It has no sign-off
  limit.
* The top's mutants are 26 of 30 with the testbench held, exactly at the bar. The survivors are
  ``u_correlation_output3.tag_error`` never reset, ``u_record_fifo.block_last`` inverted in
  ``block_start``, ``A_BIST_CLK`` of a lane bank inverted, and ``tag_errors[43]`` stuck at 0; in
  the control draw ``tag_errors[13]`` stuck at 0 and ``u_correlation_output0.tag_error`` never
  reset. The partition's survivors are ``g_lane[2].u_lane.bist_data_q`` inverted and
  ``u_phasor.index_valid`` never reset. Each needs a test that the held testbench lacks.
* BIST's power was not measured, and the load fractions of ungated groups in ``runs/power/``
  are lower bounds from the data's toggles.
* The top's power recovery kept nothing in the release run; the partition's kept 0.7% of its
  cell area. Neither stage's power was measured on its own in the release run.
* The routed timing and the sign-off timing agree within a few ps on the released layouts, but
  the top's recovery margin of 0.10 ns rests on one earlier run where routing cost 24 ps.
