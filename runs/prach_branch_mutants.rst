Partition mutants: faulty banks and the readout valid in reset
===============================================================

The partition's sign-off stayed open on its mutant score alone: 24 of 30 caught against the 26
needed, and 17 of 20 in control logic. Five of the six survivors need a test that the sign-off
bench could not give, because the bench may not reach inside the design. Four sit in the BIST read
and compare path, which only a faulty bank exercises, and one removes the reset of the readout's
``corr_valid``. The RTL is frozen, so both were answered in the testbench. The partition now
catches 29 of 30 and 18 of 20.

Survivors before the change (``signoff run signoff/prach_branch.toml --only lock,design,bench,mutants
-j 4``)::

  survivor 4 (all): rtl/branch_readout.sv:23: u_readout.corr_valid is never reset
  survivor 5 (all): rtl/clock_gate.sv:8: g_lane[0].u_lane.u_bank.clk inverted at pin CLK of g_lane[1].u_lane.u_capture_gate.u_cell
  survivor 6 (all): rtl/prach_branch.sv:130: bist_ren_q stuck at 0
  survivor 13 (all): rtl/lane.sv:440: 'read_data != {64{check_bit_d1}}' stuck at 0 in 'check_valid_d1 && read_data != {64{check_bit_d1}}', in the logic of g_lane[3].u_lane.bist_fail
  survivor 20 (all): rtl/lane.sv:430: g_lane[2].u_lane.check_valid_d1 stuck at 0
  survivor 25 (all): rtl/lane.sv:428: 'bist_en_q && bist_men_q' stuck at 0 in 'bist_en_q && bist_men_q && bist_ren_q', in the logic of g_lane[3].u_lane.bist_read
  survivor 93 (control): rtl/lane.sv:235: g_lane[1].u_lane.rot_valid stuck at 1 in 'rot_valid && !rot_sc[0]', in the logic of g_lane[1].u_lane.pair_low
  survivor 103 (control): rtl/phasor_generator.sv:100: u_phasor.index_valid is never reset
  survivor 106 (control): rtl/lane.sv:406: g_lane[2].u_lane.bist_en_q stuck at 0

Faulty banks
------------

March C- fails a bank only when a read differs from what was written. The kit's functional model
has no faults, and the fault that the testbench's probes planted came from a bit flipped inside the
kit's model, which the sign-off bench may not do. Every memory test of the sign-off bench therefore
ran on good banks, and a read enable or compare stuck at 0 still reported every bank as passing.

``tb/kit_sram.sv`` is the project's own model of ``RM_IHPSG13_1P_512x64_c2_bm_bist``, written from
the kit's datasheet, Liberty pins and functional model. It has the macro's pins, the port
selection by ``A_BIST_EN``, the bit mask and the write-through, with the kit's model's handling of
unknown inputs. It can hold one stuck-at cell a bank, which the plusarg
``+fault=BANK,ADDRESS,BIT,VALUE`` places, with the cells of several banks joined by colons. BANK is
the bank's bit in ``bank_fail`` (4b + h for lane h of partition b, 16 + h for the top's banks),
which the model finds in its instance path. The partition's configuration names it as the macro's
model.

The partition's ``+test=bist`` run now carries four cells, one in each lane position and one in
each partition, stuck at 1 and at 0 in turn::

  +test=bist +seed=1 +fault=0,420,5,1:5,431,17,0:10,440,40,1:15,447,63,0

The addresses lie between 420 and 447, which neither a lane (pairs 0 to 418) nor a hypothesis
accumulator (words 0 to 419, FIFO 448 to 511) uses in function, so the readout and records of the
run are not disturbed. The run starts with a memory test that must fail exactly those banks in
``STATUS``, ``BIST_FAIL`` and the MBIST register, and every later memory test of the run must
report the same banks in ``STATUS`` and ``BIST_FAIL``. The bench refuses ``+fault`` in any other
run, a malformed entry and two cells in one bank. The run count stays at 11. The four BIST
survivors and control survivor 106 (lane 2's ``bist_en_q`` stuck at 0) now fail this run. The top's
runs place no fault, so its configuration keeps the kit's model.

Readout valid in reset
----------------------

Without its reset, ``corr_valid`` stays high from the reset's assertion until the partition's next
clock edge, where it takes the lanes' valid, which the reset has already cleared. The partition's
port is not visible to the sign-off bench. A check bound into ``prach_top``, which is part of the
testbench when the partition is signed off, was tried in a file of the partition's bench alone and
refused, and the file was dropped::

  FAIL  design       13 of 14 items passed, 1 s
          fail bench/inside: 4 places where the bench reaches inside the design: tb/branch_ports.sv:36 bind prach_top, ...

The top's ``corr_out*_valid`` registers the port once more, but in function that register is
cleared by the same reset at the same moment, so the existing check of ``corr_out*_valid`` in every
cycle of a core reset cannot see the partition's value. Only in capture do the two registers take
different edges. The top group's shift clock rises first and partition 3's 5 ns later, 35 ns before
the top's next edge (specification, Shift clocks).

The capture run therefore applies a core reset of the minimum length, 4 x 7.84 ns (specification,
Minimum reset lengths), in the middle of a readout. It starts 1.5 ns after partition 3's edge and
ends before the top's next one. At that edge the top's register takes partition 3's ``corr_valid``,
which the reset must already have cleared, so ``corr_out3_valid`` must be 0 just after it, and every
``corr_out*_valid`` must stay 0 for four shift periods. The reset spans no edge of the top group, so
the APB side does not send the configuration again, as the specification states. A reset across a
top edge follows and the run goes on as before. Partitions 0 to 2 leave 20, 25 and 30 ns before the
top's next edge, less than the minimum length, so they are not tested this way.

The model against the kit's
---------------------------

Every run of the bench was simulated with both models, in the simulator with the file list of
``tools/sim.mk``, seed 1:

=================  ===============  =============  ==========================
run                kit's model,     own model      kit's model with the
                   without probes                  probes (project's runs)
=================  ===============  =============  ==========================
workload           BENCH PASS       BENCH PASS     BENCH PASS
fullscale          BENCH PASS       BENCH PASS     BENCH PASS
edges              BENCH PASS       BENCH PASS     BENCH PASS
replays            BENCH PASS       BENCH PASS     BENCH PASS
resets_core        BENCH PASS       BENCH PASS     BENCH PASS
resets_domains     BENCH PASS       BENCH PASS     BENCH PASS
resets_sweep       BENCH PASS       BENCH PASS     BENCH PASS
control            BENCH PASS       BENCH PASS     BENCH PASS
capture            BENCH PASS       BENCH PASS     BENCH PASS
bist               BENCH PASS       BENCH PASS     BENCH PASS
bist, four cells   33 errors [2]    BENCH PASS     not run
records            BENCH PASS       BENCH PASS     BENCH PASS
=================  ===============  =============  ==========================

[2] The kit's model places no cell, so every memory test of the run passes where the bench expects
four failing banks.

Without the probes the logs of the two models are the same line for line in all 11 runs. From a
random two-state start of ``prach_top`` all 11 runs also pass with the own model (bist with the
four cells) and with the kit's model and the probes.

In a separate comparison the two models ran in lockstep on 600,000 random cycles of both ports, with
bit masks, write-throughs, changes of ``A_BIST_EN``, a BIST clock 1 ns late in a tenth of the
cycles, and in two thirds of the cycles 2% or 10% of the input values unknown. ``A_DOUT`` and the
final memory agreed in the four-state simulator and in Verilator (185,211 and 193,471 output
changes compared). A copy of the own model whose write-through returned the old word gave 90,850
mismatches. That comparison is not kept in the project.

In the partition's sign-off the bench and gatesim pass with the own model, the four cells placed
in the RTL, in the synthesized netlist and in the final netlist, where the lanes' instances are
named ``u_g_lane[h]``::

  PASS  bench        14 of 14 items passed, 417 s
  PASS  gatesim      22 of 22 items passed, 625 s
  final/test=bist,seed=1,fault=0,420,5,1_5,431,17,0_10,440,40,1_15,447,63,0 pass passes from seed1, seed2, seed3, ones
  prach_tb.dut.u_branch3.u_g_lane[3].u_lane.u_bank.u_macro.unnamedblk2.unnamedblk3: bank 15, bit 63 of word 447 stuck at 0

Seen to fail
------------

Each new check was run on an input broken for it. The RTL copies were made outside the repository.

==================================  ======================================  ================================================
broken input                        change                                  result
==================================  ======================================  ================================================
RTL copy ``readout_reset``          ``corr_valid`` without its reset, the   capture: 1 error ("corr_out3_valid 1 at the
                                    readout's assertion removed             top's first edge after a core reset that missed
                                                                            partition 3's edges"); resets_core passes
RTL copy ``bist_ren``               the lane's ``bist_ren_q`` tied to 0     bist with the cells: 33 errors ("STATUS after
                                                                            the memory test 00000009, expected done and
                                                                            fail 1"); bist without them passes
RTL copy ``compare``                the lane's compare tied to 0            the same, 33 errors; passes without the cells
kit's model with ``+fault``         no cell placed                          bist: 33 errors
own model, cell in a used word      ``+fault=3,100,17,0`` in workload       workload: 9 errors (readout data, and the
                                                                            plusarg refused outside the bist run)
``+fault`` outside the bist run     edges                                   1 error
malformed and doubled ``+fault``    ``3,431,17,0:``, two cells in bank 3    1 error each
slower core clock in capture        ``+period_ns=9``, so that the reset     capture: 1 error ("bench: a core reset of the
                                    no longer fits the gap                  minimum length does not fit after partition 3's
                                                                            edge")
own model, broken write-through     lockstep comparison                     90,850 mismatches
==================================  ======================================  ================================================

Results
-------

``signoff run signoff/prach_branch.toml --only lock,design,bench,coverage,mutants,gatesim -j 4``
after the change::

  PASS  coverage     3 of 3 items passed, 444 s
  PASS  gatesim      22 of 22 items passed, 625 s
  PASS  mutants      2 of 2 items passed, 936 s
  all pass 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
  control pass 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 3 set aside)
  4,all,caught,"test=capture,seed=1",rtl/branch_readout.sv:23: u_readout.corr_valid is never reset
  6,all,caught,"test=bist,seed=1,fault=0,420,5,1_5,431,17,0_10,440,40,1_15,447,63,0",rtl/prach_branch.sv:130: bist_ren_q stuck at 0

The row of the mutant score in the pending list was removed, as nothing fails under it any more.

=====================================  ======================  ======================
figure                                 before                  after
=====================================  ======================  ======================
partition mutants, all                 24 of 30 (80%)          29 of 30 (96.7%)
partition mutants, control             17 of 20 (85%)          18 of 20 (90%)
partition coverage, lines              97.005% [1]             97.171%
partition coverage, branches           95.278% [1]             95.278%
top mutants, all                       26 of 30 [1]            26 of 30 (86.7%)
top mutants, control                   18 of 20 [1]            18 of 20 (90%)
top coverage, lines                    97.999% [1]             97.856% (1,415 of 1,446)
top coverage, branches                 94.694% [1]             94.407% (692 of 733)
capture run, simulated time            213 us                  348 us
=====================================  ======================  ======================

[1] From the last full sign-off runs of the main build. The top's ran on the RTL before its last
assertion change, which also changed the counted totals (1,449 lines and 735 branches).

The top's run was ``signoff run signoff/prach_top.toml --only lock,design,bench,coverage,mutants
-j 4``, with the same four survivors as before (``u_correlation_output3.tag_error`` never reset,
``block_last`` inverted in the record FIFO, an inverted BIST clock at a partition bank, and
``u_branch1.g_lane[0].u_lane.check_valid`` stuck at 0). The new block of the capture run draws
random samples, so the settings that the run draws after it change. The top no longer reaches two
entries of the phasor table (``phasor_table.sv`` lines 92 and 97). The partition no longer reaches
lines 37, 92 and 97 of that table but now reaches lines 72 and 132, and the line that sets a lane's
BIST fail bit (``lane.sv`` line 440).

The remaining survivors are the inverted clock of lane 1's read-data gate, which zero-delay
simulation cannot tell from the true clock, and in control ``rot_valid`` stuck at 1 in lane 1's
``pair_low`` enable and the lost reset of the phasor generator's ``index_valid``. The last two were
not analysed.

Weaknesses and what was not run
-------------------------------

- The partition's own ``corr_valid`` port is not checked by the sign-off bench. The capture check
  sees it through the top's register, for partition 3 only, and only if that partition's readout
  valid was high at its last edge before the reset. The bench asks for four top edges in a row with
  ``corr_out3_valid`` high before the reset, but cannot see the partition's value at that edge.
  Where the top draws its mutants per instance, a lost reset in the readout of partitions 0 to 2
  would stay unseen.
- The model finds its bank from the instance names ``u_branch``, ``g_lane[`` and
  ``g_hypothesis[``. A renamed instance would leave its cell unplaced. The bist run then fails,
  since it expects those banks to fail.
- The top's runs place no fault. At the top the mutants are drawn per instance, and its BIST
  survivor (``u_branch1.g_lane[0].u_lane.check_valid`` stuck at 0) would need a cell in bank 4,
  which the top's bist run does not have.
- The faulted-bank cases of the probes (each fail bit set for its own bank alone) and the offsets
  of ``det_ready`` from ``A_BIST_EN`` still run only in the project's own simulations.
- Not run: the partition's and the top's other sign-off checks, the top's gatesim, ``make
  signoff``, CI and the project's netlist simulations, which keep the kit's model. The partition's
  macros check did run and compares the model's pins with the LEF (``model/RM_IHPSG13_1P_512x64_c2_bm_bist
  pass 0 differences from the LEF``).
