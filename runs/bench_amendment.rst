Testbench for the record FIFO and the zone search in the banks
==============================================================

The testbench gained two runs, ``+test=bist`` and ``+test=records``, checks of the det_ timing that
the interface reference states, and the cases ``ties_w4n1`` and ``ties_w4n2`` that the model
generates. Every run passed in the simulator with the RTL of this commit, with and without the
probes (below)::

   probe workload rc=0 BENCH PASS            noprobe workload rc=0 BENCH PASS
   ...
   probe bist rc=0 BENCH PASS                noprobe bist rc=0 BENCH PASS
   probe records rc=0 BENCH PASS             noprobe records rc=0 BENCH PASS

The model's own checks: ``23 passed, 0 failed``.

Probes and the sign-off bench
-----------------------------

Some checks need signals inside the design: the banks' A_BIST_EN and accesses, a flipped bit in
a bank's simulation model during BIST, the partitions' corr_valid in reset, and the replay
counter's step. The sign-off bench may not reach inside the design, so these probes stand in
tb/prach_probes.sv, which the project's own runs load and the sign-off bench does not. Without
them the testbench prints which checks it left out, and the faulted-bank cases and the offsets
from A_BIST_EN are not run. Two of the checks are also assertions in the RTL, which every
simulation runs: no functional access in the cycle before, of or after a change of a bank's
BIST enable (bank wrapper), and no readout valid while a partition is in reset (readout).

Seen to fail
------------

Each new check was run once on a copy of the RTL or model broken for it:

=================  =====================================  ====================================
broken copy        change                                 result
=================  =====================================  ====================================
fifo_block         the record port's BIST block tied to 0 bist: 374 errors with the probes; the
                                                          RTL assertion of the bank wrapper
                                                          fails without them (229 errors)
readout_reset      corr_valid without its reset           resets_core: 8 errors
bist_ren           partition BIST read enable tied to 0   bist: 8 errors
tie_rule           running maximum on greater values only records: 31 errors
replay_early       replay counter a cycle early           records: 15 errors
record_slot        record port on read slots too          records: 356 errors
refill_priority    refill read ahead of the record write  records: 19 errors
full_early         FIFO full at 63 records                records: 175 errors
old_zone_end       bench model without the lag 838 end    records: 20 errors
=================  =====================================  ====================================

The bank wrapper's assertion first covered the cycle after a change only when A_BIST_EN rose, and
the readout's assertion fired under a random start state, before the reset's first clock edge.
Both were corrected (the cycle after a fall is covered, and the readout's check samples at the
falling clock edge); all 11 runs then passed again with and without the probes, resets_core and
bist also from a random start state, and the corr_valid mutant above still fails the assertion.

The partition's mutant score in the sign-off bench was 24 of 30. With the probes in the sign-off
bench it was 29 of 30, but the bench then fails the sign-off command's rule that it may not
reach inside the design. The faulted banks later came into the sign-off bench through the
project's own model of the SRAM with stuck-at cells (run record of the partition's mutants), and
the score is 29 of 30.

Not run in the sign-off bench, for the reason above: the det_ready offsets around A_BIST_EN. The replay counter's step at
``LANES + 16`` cycles is checked only with the probes; records carry its value in every run.
