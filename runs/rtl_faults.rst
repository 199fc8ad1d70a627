Top: four RTL faults of release 1.4
====================================

Release 1.5 mends four faults of the top's RTL of release 1.4 (commit ``7ab056c``). Two lose data
or hang the block with legal input, one gives a tester an inconsistent status word, and one lets
a reset split a configuration load. Each was first made to fail in a testbench run or a sign-off
check, then mended in commit ``76f9010``. The partition's RTL is unchanged, and so is its layout.
The top was laid out again once, with one change to its placement (commit ``693647e``).

Testbench runs
--------------

Three runs were added (commit ``5d57b82``), written from the specification and the port
reference: ``zone_tail``, ``bist_skew`` and ``bist_capture``. Sign-off's bench takes twelve runs
at most and about 40 seconds in all, so the zone-tail checks now follow the record checks in the
``records`` run (commit ``69af7aa``), and ``bist_skew`` and ``bist_capture`` (10 and 15 s in
Verilator) run outside it in the four-state simulator, in CI too (``ci-bench-extra``). The runs
were made with ``make -f tools/sim.mk poppy-NAME`` on the RTL before and after the change.

==============  ===================================  ============================
run             RTL of release 1.4                   RTL after the change
==============  ===================================  ============================
zone_tail       fails, 12 errors                     passes
records         fails, 12 errors (zone-tail part)    passes
bist_skew       fails, 9 errors                      passes
bist_capture    fails, 2 errors                      passes
the other 10    pass                                 pass
==============  ===================================  ============================

What the runs leave out:

- ``bist_skew`` and ``bist_capture`` are not in sign-off's bench, so its mutants and coverage
  don't use them. ``bist_capture`` also needs a planted fault, which sign-off's bench, with the
  kit's SRAM model and no probes, can't give at the top.
- The simulators have no metastability, so the check that running and done never read 0
  together at the end of a run was never seen failing; on release 1.4's RTL its bits crossed
  in step in every simulated run.
- In ``bist_skew`` the request always comes in the second repetition of the first replay, with
  ``W`` = 4 and ``N`` = 1; other request times and window settings are not swept. Its cases with
  branch 0 late pass on release 1.4's RTL too, because the windows were counted at partition 0.
- ``zone_tail`` runs at ``LANES`` = 4 only.

The ``control`` run now also counts wrong tags to the counters' saturation at 0xFFFF (commit
``ca68a72``), because sign-off's mutants of the changed RTL left the counters' bits 11 and 13
stuck at 0 alive: no run reached 2,048 tag errors on a branch.

Record FIFO
-----------

``zone_tail`` sets ``ZONE`` so that the last zone is only lag 838, or lags 837 and 838 (419 x 3,
838 x 2, 837 x 2, 279 x 4, 93 x 10, 31 x 28, 27 x 32, 27 x 64), with ``det_ready`` held at 1,
and steps the engine's latency until both slot parities have been seen. On the RTL of release
1.4 the earlier zone's record was lost and the buffer assertion fired::

   ERROR: rtl/record_fifo.sv:203: [ProcAssertFail] immediate assertion failed
   ERROR 108384.08 ns: record zone 2 lag 838 hyp 2 peak 20399973 replay 1, expected zone 1 lag 831 hyp 2 peak 34371275 replay 1

The write buffer held one record, and the bank takes ``fifo_write_data`` in the cycle after the
grant. The second record of the pair overwrote the first while it waited, or while the bank was
taking it. The buffer now holds two records and keeps its head until the bank has taken it. A
probe on the changed RTL shows the pair's timing at ``LANES`` = 4, first record into the buffer
in cycle ``b``::

   b       first record accepted      b + 1   first write granted (w)
   b + 1   second record accepted     w + 2   second write granted
   w + 4   first refill read          w + 6   second refill read
   w + 8   det_valid, first record    w + 10  det_valid, second record

which the port reference gives as ``w + 12 - LANES`` and ``w + 14 - LANES`` (Detections).

BIST with the front ends out of step
------------------------------------

``bist_skew`` queues two replays on every branch and sets ``start`` during the first, with one
branch, each branch in turn, or two branches pausing 10 to 60 cycles between their replays. On
the RTL of release 1.4 the run never started::

   ERROR 494486.70 ns: pauses 0, 0, 0, 14: BIST not done 120.0 us after the request

A pending request held each partition by its own idleness, while the controller waited for the
whole datapath, which counts windows read out at partition 0. The late partition was held while
the others read out a window that needed it. The activity block now counts the windows that each
partition has read out beyond the slowest, and holds only a partition that no other has read out
more windows than, or as many and started the next. Idle also needs every partition to have read
out the same windows.

A first version compared only the windows read out. It held the late partition while the others
ran their second replay, so that replay followed theirs, and ``bist_skew`` failed its bound on
the time to done in 24 of its cases (STATUS 0x25, the run still waiting at 120 us). Counting a
busy partition's next window as well lets the late partition run beside the others. Measured with a probe in ``bist_skew``, a busy
partition's ``fe<b>_ready`` now falls five cycles after its busy falls, against three before,
because its own count moves on the edge after the top's output register takes its last readout
word. The port reference gives the new figure.

MBIST status
------------

``bist_capture`` plants a stuck cell in one bank, runs BIST 30 times at two phases of
``test_clk`` against ``clk_core``, each time starting its captures of the MBIST register one
``test_clk`` cycle later, and checks every capture. On the RTL of release 1.4::

   ERROR 717266.70 ns: capture 4040 cycles after the request: MBIST register 000006 shows done with fail 1 and banks 00000, expected 10000

Busy, done and fail crossed as three synchronizer bits, and the bank bits were held one edge
behind done. The controller now takes the whole word in one core cycle and hands it to the TAP
by a toggle handshake. A probe measured 33 to 63 ns from the core edge that sets done to the
TAP's copy, and at most 66 ns for running, within the port reference's bound of eight
``test_clk`` and four core cycles.

APB reset in the configuration load
-----------------------------------

``cfg_load`` held the core-clock APB reset synchronizer's output, which asserts with the pin, as
the select of some 356 registers along the band. A simulation can't show the split, which is a
race of arrival times, so the check is sign-off's crossing check with the reset entries narrowed
to the synchronizers that each reset releases. On the final netlist of release 1.4's RTL (laid
out at commit ``0b1bca1``), with that configuration's reset entry replaced by the three narrowed
ones, the check names the path::

   FAIL  crossings    12 of 14 items passed, 22 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: apb_presetn (asynchronous) to u_config_shadow.u_apb_reset.released (clk_core).

The check sees where the reset enters the core, not that the synchronizer's output is used as a
select; reset-domain crossings are outside it. After the change the APB reset reaches the core
only through ``u_config_shadow.u_apb_reset_sync``, a synchronizer whose output is part of
``cfg_load_enable``, and the check passes with the committed entries::

   PASS  crossings    15 of 15 items passed, 43 s

The other reset used as data, the APB side's copy of the core reset, was read too. It stays
asserted for at least two ``apb_pclk`` edges after the pin, and every register it selects
(``dirty``, ``cfg_req``, ``status_req``, ``snapshot``) takes its reset value on those edges, so a
split on the first edge is overwritten while the core is still in reset. Its other uses are the
read response (``apb_pslverr``, ``prdata``) and ``CFG_STATUS[1]``, which the port reference
gives from the reset's first cycle. It is unchanged.

Layout
------

The partition's netlist and final DEF are those of release 1.4. The top's first layout of the
changed RTL missed setup at sign-off by 0.010 ns, on the core reset's path to ``u_branch3``'s
``rst_n``::

   fail setup/func/slow_1p08V_125C: -0.009839 ns (at least 0), u_core_reset.released$_DFF_PN0_/Q to u_branch3/rst_n

The placer had drawn the reset synchronizer 650 um from the west end, and the tree ran 3 mm to
the east end of ``u_branch3``. Moving the two flops alone to the reset pin left the bypass mux
behind, and the path went there and back (+0.007 ns). With the mux beside them as well, the
next layout met setup by +0.110 ns and hold by +0.056 ns at sign-off (``--only
slack,electrical,crossings``).

The sign-off run of that layout with ``--record`` passed every check but the bench's run count
(thirteen runs then, eleven since), and wrote the top's figures to runs/signoff.csv. The netlist
simulations passed but for the X check::

   ERROR: tests/netlist/xcheck_tb.sv:122: xcheck: scan_out[13] is x in cycle 4 after reset
   XCHECK FAIL

Chain 13 ended on ``u_power_combiner.branch_power[3][5]``, which has no reset. The chains are cut
from the registers sorted by x, and that chain's strip, in the power combiner, held no flop with
a reset, so the stitch kept its last flop. The top's stitch now trades such a chain's last flop
for the last fitting flop of the nearest chain that has one, and counts a reset pin as tied when
the tie reaches it through the repair's buffers and inverters (commits ``5ff4e67``, ``696abc6``
and ``06b75e4``). A first version moved the flop without the trade, which left chains of 396 and
398 flops, and the scan target check (``make check``) failed on it in CI::

   FAIL scan_balance: lengths 396 to 398, 6356 of 6356 scan flops stitched

The partition's stitch is unchanged.

That layout passed the X check, but its ECO left setup at -0.040 ns on the core reset's path to
``u_branch1``'s ``rst_n``. A partition's ``rst_n`` needs the reset 3.2 ns ahead of its clock pin
for the partition's own reset tree, and the pins hung at the leaves of the top's reset tree,
which reaches some 7,000 registers. The four pins now hang on a buffer of their own
(``partition_reset1``), placed beside the synchronizer before the timing-driven placement, so
the repair buffers their net alone. Sign-off on that layout (``--only
slack,electrical,crossings``, and the X check)::

   PASS  crossings    15 of 15 items passed, 28 s
   PASS  electrical   37 of 37 items passed, 123 s
   PASS  slack        90 of 90 items passed, 124 s
   figures: period_ns=7.84 setup_slack_ns=0.008575 hold_slack_ns=0.10306
   XCHECK PASS

The chain trade that followed (commit ``06b75e4``) moved the layout again: setup +0.058 ns and
hold +0.100 ns, but sign-off read one transition over the limit::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst _21705_/B_N 1.008 ns (at most 1)

The net runs 1.7 mm nearly straight from an ``inv_16`` to that one pin. The ECO's timer, which
takes each gate's own input slew where sign-off's takes the worst of a gate's inputs, had it at
1.007 ns by its own figure but no pin over the limit by its count, so no transition trial ran,
and the trial's repair would only have put a buffer beside the driver. The top's transition
trials now also count long nets with a load within 3% of the limit, and split a nearly straight
net to one load with a buffer halfway (commit ``4c390b1``). On that layout::

   PASS  crossings    15 of 15 items passed, 21 s
   PASS  electrical   37 of 37 items passed, 108 s
   PASS  slack        90 of 90 items passed, 108 s
   figures: period_ns=7.84 setup_slack_ns=0.05803 hold_slack_ns=0.09959
   XCHECK PASS

and the scan target check passes (397 to 398 flops a chain). The worst setup path is the core
reset's, to ``u_branch3``'s ``rst_n``, so the top's margin, 0.058 ns against +0.128 ns in
release 1.4, is the reset tree's, not the datapath's. In each of these layouts the ECO's second
round, aiming at its 0.1 ns margin, made setup worse and was taken back, and the power recovery
stage was taken back too.

Mutants
-------

Sign-off's mutants of the changed top, drawn from its RTL, were first caught 25 of 30 (83%,
under the bar of 85%), 18 of 20 in control. Two survivors were bits of the tag error counters
stuck at 0 (``tag_errors[43]``, bit 11 of branch 2, and ``tag_errors[13]``, bit 13 of branch 0),
since no run counted 2,048 tag errors on a branch. The ``control`` run now counts wrong tags to
the counters' saturation, and it failed on scratch copies of the RTL with bit 11 or bit 13 stuck
and with the saturation removed. With it the mutants are 26 of 30 and 18 of 20. The survivors:

- ``u_correlation_output3.tag_error`` (and, in control, ``u_correlation_output0``'s) never reset:
  the register takes the partition's flag on every edge, and the clock runs through the reset,
  so it is known before the counters leave reset.
- ``u_record_fifo.block_last`` inverted in ``block_start``: the discard of the records in the bank
  comes one cycle later in the block, with the same count.
- ``A_BIST_CLK`` of one bank of ``u_branch0`` inverted: the bank's BIST accesses move half a
  cycle, and the RTL model still reads back what was written.
- ``lead`` bit 1 stuck at 0 in the saturation test of ``datapath_activity``: it matters only with
  a partition 15 windows ahead of another, past what the specification allows.
- ``u_mbist_controller.bist_men`` never reset (control): it is loaded on every edge from a reset
  state machine.

Release candidate
-----------------

A fresh clone at commit ``4c390b1`` gave SIGNOFF PASS under the release bars at both levels, and
the netlist simulations and the project's checks passed but one: the top's hold cells take 2.978%
of its cell area (1,991 cells) against 2% (run record Releases, section Release 1.5 candidate).
Release 1.5 is therefore not declared. CI's flow gate then read the final stage's own slack,
-0.041 ns on ``fe1_rep[0]``, where sign-off read +0.058 ns on the same layout; the gate now reads
the power recovery's report, timed in every mode on sign-off's extraction (commit ``af70d41``).
The top's hold cells were then brought to 1.745% by the routed ECO's hold repair (run record Hold
cells), and release 1.5 is declared from commit ``36befad`` (run record Releases, section Release
1.5).
