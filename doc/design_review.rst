=============
Design review
=============

The plan was reviewed against the statement of work before design work began,
and again after the changes that followed. Each case below was shown with a
failing example and changed the plan as stated. Testbench runs are named by
their ``+test=`` argument. The CR cases come from reviews of the changes for
release 1.1, and the SE cases from a review of the scan enable's timing in
``capture`` for release 1.2, worked from the specification, the port
reference, the scan description and the changed constraints alone.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - a = b = -2,048 rotated by 45 degrees gives an imaginary part of
       -2,896, outside 12 bits. Wrapped it reads +1,200, and kept at 13 bits
       16 repetitions sum to -46,341 and wrap the 16-bit accumulator, at the
       strongest matched terminal.
     - high
     - Product rounded at half the input's scale, at most 1,449 a component,
       so 16 repetitions sum to at most 23,184.
     - Reference model check at the lane (16 repetitions at 45 degrees).
       ``+test=fullscale``, whose case rotates full-scale corners by odd
       multiples of 45 degrees, because a fixed 45-degree phasor over a whole
       window can't be driven through the ports.
   * - DR-2
     - Repetition 1 ends in odd cycle 1,677, a write slot. A read of the next
       repetition's first pair placed in the free cycle before it meets the
       write of pair 416, so one pair per lane is wrong every other
       repetition.
     - high
     - Reads only in even cycles and writes only in odd ones. A pair is read
       in the first even cycle at or after it completes. Subcarrier 838 is
       accumulated in a register.
     - ``+test=edges`` (both kinds of repetition edge, with stalls). The
       wrapper's assertion that no cycle has a read and a write, in every
       run.
   * - DR-3
     - W = 4 and one-window replays: the zone table completes at the last
       lag of hypothesis 3 and the next replay overwrites it in the next
       cycle. Up to 64 records need 64 cycles, so all are lost with
       ``det_ready`` high.
     - high
     - Each zone's record enters a 64-entry FIFO as the zone completes. A
       record that finds the FIFO full is dropped and counted.
     - ``+test=replays`` (back to back, with ``det_ready`` high, held low and
       at half rate).
   * - DR-4
     - Toggle handshake: after two writes a core reset leaves the core on
       defaults while APB reads back the written values. A core reset during
       a transfer reads as an acknowledge. An APB reset alone loads defaults
       into a running replay.
     - high
     - Four-phase level handshake with idle reset values. Loads blocked
       while APB is in reset and only while the datapath is idle. The
       configuration is resent after every reset. The APB side's copy of the
       core reset asserts at once.
     - ``+test=resets_core``, ``+test=resets_domains`` and
       ``+test=resets_sweep`` (each domain alone and together, random start
       state, every cycle of a configuration and a status transfer, an access
       in the first cycle after each reset).
   * - DR-5
     - The slow Liberty asks about 1.0 ns of hold on ``A_DIN`` and 0.9 ns on
       ``A_ADDR``. Each input is about 0.7 ns short, and 20 banks of 73
       inputs need 24,000 to 42,000 um2 of delay cells, against a budget of
       about 25,700 um2.
     - high
     - SRAM clock pins on an early branch of the tree, about 0.7 ns ahead at
       the slow corner. The remaining hold cells are budgeted by source.
     - Hold at the SRAM pins at both corners in every mode: partition sign-off
       (top planned). Hold-buffer area script (``check-holdarea``).
   * - DR-6
     - Clock to ``A_DOUT`` is about 6.5 ns at slow, leaving about 0.55 ns.
       BIST collars at the partition's corner, 1 to 1.7 mm away, and a 64-bit
       compare fail at core clock. 128 read-data nets would overflow the east
       column.
     - high
     - Read data go into a register beside the pins with nothing in front.
       That register is the compare register. Only the command bus and fail
       bits cross the column.
     - Slow-corner setup in ``bist`` mode: partition sign-off (top planned).
       BIST simulation of all 20 banks on the placed netlist, clean and with
       a stuck cell (``netsim-bist``). ``+test=control`` runs BIST on the RTL.
   * - DR-7
     - TopMetal2 runs east-west, so the south taps feed only the band. A
       partition's TopMetal1 fed from one end drops about 0.8%, and neither
       level's IR run sees that drop.
     - high
     - Vertical TopMetal1 straps in the channels and margins join both rows
       of taps. A partition's IR run takes its sources at the TopMetal2
       crossings. The 1.6% is split 0.6% partition, 1.0% top.
     - IR run of the partition's sign-off. Flat IR script in function and in
       shift (``check-ir-flat``, ``check-ir-shift``) at the clock-tree stage
       with estimated activity. The top's own sign-off IR run is planned.
   * - DR-8
     - The partition's ``clk`` and ``rst_n`` were placed on its north edge,
       away from the top's clock and reset.
     - medium
     - Every partition pin except the branch link is on the south edge.
     - Floorplan target check of pin sides (``make check``, in CI).
   * - DR-9
     - The top's 335 um band was a sketch, and one reading put the top's
       logic at about 84% of it.
     - medium
     - The band height is set from the synthesized area at RTL freeze.
     - Floorplan target check of utilization (``make check``, in CI). Open:
       the top's measured logic is 39,000 cells against 28,000 planned, and
       its global route overflows (see the run records).
   * - DR-10
     - The SRAM forbids any access in the cycle before and after
       ``A_BIST_EN`` changes.
     - high
     - The BIST controller keeps every bank idle around each change.
     - Assertion in the BIST simulation on the placed netlist
       (``netsim-bist``). ``+test=control`` at RTL.
   * - R2-1
     - After a core reset ``fe*_ready`` rose before the configuration was
       resent, so the first samples were processed with the default window
       and steps.
     - high
     - ``fe*_ready`` stays low until the core has loaded a configuration.
     - ``+test=resets_core``.
   * - R2-2
     - Profiles still inside the engine at a core reset arrive after it and
       are taken as the start of a new window, which misaligns every later
       window.
     - high
     - First and last window marks go out on ``corr_out*`` and come back on
       ``corr_in``. After a reset the top ignores profiles until hypothesis
       0, lag 0 of a first window.
     - ``+test=resets_core`` (a stale window tail, then a window not marked
       first).
   * - R2-3
     - A configuration could load with the partitions idle while the last
       replay's profiles were still in the engine, so they were combined
       with the new shift, zones and threshold.
     - high
     - The idle condition includes windows outstanding in the engine and the
       top's profile pipeline. A profile sequence error restarts the count,
       so after one the configuration is changed only with the engine empty.
     - ``+test=resets_core`` (configuration written while the engine holds
       the last window).
   * - R2-4
     - Detection records did not say which replay, and so which beam, they
       belong to.
     - medium
     - ``det_replay``, an 8-bit replay number counted from core reset.
     - ``+test=replays`` (including a replay without records), and the record
       comparison in every run.
   * - R2-5
     - In capture the partitions clock 5 to 20 ns after the top in the same
       period, so they take the top's new state and patterns made for one
       capture edge fail.
     - high
     - Capture is defined in the scan description as five ordered clock
       events, top first, and the patterns are generated for that order.
     - Capture simulation on the placed netlist (``netsim-capture``), which
       also fails a check written for one common capture event.
       ``+test=capture`` at RTL. Pattern generation is planned.
   * - R2-6
     - The tester sees only ``test_clk`` and can't tell which ``test_clk``
       cycle carries the top's shift edge, so it can't place ``scan_in`` or
       strobe ``scan_out``.
     - medium
     - ``test_phase`` output, with the scan ports constrained against the
       edges it marks.
     - Shift simulation on the placed netlist, timed from ``test_phase``
       alone (``netsim-shift``). ``test_phase`` is checked in every testbench
       run.
   * - AR-1
     - The MAC holds ``det_ready`` low with ten records in the FIFO's bank,
       and JTAG starts BIST with the datapath idle. ``det_ready`` rises a
       cycle before ``bist_en``, and a refill read reaches the bank in the
       cycles around the change of ``A_BIST_EN`` or while BIST owns the port,
       so BIST patterns leave as detections (zone 63, lag 1023, peak
       0xFFFFFFFF).
     - high
     - The BIST request blocks the record port of the FIFO's bank from at
       least nine cycles before ``A_BIST_EN`` rises until a cycle after it
       falls. The records in the bank and the write buffer are discarded when
       the block begins and counted in ``records_dropped``. The two output
       entries are kept.
     - ``+test=bist``: ten records waiting with ``det_ready`` rising from 7
       cycles before to 2 cycles after ``A_BIST_EN`` rises, during the run
       and around its fall, a full FIFO, and records that complete while the
       request waits for the last profiles, all checked against the
       testbench model. An assertion in the bank wrapper, in every
       simulation, that no bank sees a functional access in the cycle
       before, the cycle of or the cycle after a change of its
       ``A_BIST_EN``, or while it is 1. The offsets from ``A_BIST_EN`` need
       the testbench's probes inside the design, so they run in the
       project's own simulations and not in the sign-off bench, which may
       not reach inside. Faulted banks run in the sign-off bench through the
       project's SRAM model with stuck-at cells (``+fault``), one cell in a
       bank of each partition.
   * - AR-2
     - At LANES = 3 with the FIFO in bank 1, bank 0's pair reaches bank 1 a
       cycle after a refill read has replaced bank 1's read data, so
       hypothesis 0 is compared with record bits and a false peak is
       recorded. Taking bank 0's output straight to a register beside bank 1
       leaves 1.1 ns for up to 920 um of wire.
     - medium-high
     - Each bank copies its compare pair into a hold register the cycle
       after its read, and each hop has its own register stage.
     - ``+test=records``: two-window replays at LANES = 4 that start with 64
       records waiting, with a reader at 35% and then 6% while the last
       hypothesis returns, so that refill reads fall in the odd cycles
       between the compare reads. Records, their order and the drops are
       checked against the testbench model. Routed timing of the hop
       registers at the top: +0.92 ns setup at slow by the router's timing
       after extraction (run record of the top's route).
   * - AR-3
     - Bank ``LANES - 2`` lies 1.2 to 2.0 mm from the ``det_`` pins at
       LANES = 4 and up to 3.8 mm at LANES = 2, more than one 1.85 mm stage,
       and its refill word is overwritten a cycle after it leaves the read
       data register.
     - medium
     - The last hypothesis writes nothing back in the last window, which
       frees its bank's odd cycles, and the FIFO moves to bank
       ``LANES - 1``, with a register stage per 1.85 mm where LANES is below
       4.
     - Routed timing of the refill path from bank 3's read data register to
       the ``det_`` output register: +3.97 ns setup at slow and +0.51 ns hold
       at fast by the router's timing after extraction; the top's sign-off
       lists no path of it among its misses (run record of the top's
       route).
   * - AR-4
     - Zone 0 (lags 0 to 12) has 900 at hypothesis 3, lag 2 and at
       hypothesis 0, lag 7. Arrival order gives lag 7 and hypothesis 0, but
       a running maximum in lag order with a strictly-greater test gives lag
       2 and hypothesis 3. Saturated sums (0xFFFFFFFF) make such ties common.
     - medium
     - A hop of the compare chain replaces only on a greater value, so the
       lower hypothesis wins a tie. The running maximum replaces on a greater
       value, or an equal one from a lower hypothesis.
     - Reference model checks of equal maxima and saturated sums.
       ``+test=records`` with the cases ``ties_w4n1`` (the failing case in
       zone 0, ties across hypotheses and lags, saturated sums) and
       ``ties_w4n2`` (sums that saturate over two windows, and ties at lag
       838 in a zone that ends there), checked against the model's vectors.
   * - CR-1
     - The tester protocol puts every port on the tester's clock. Then
       ``apb_psel`` to ``apb_pslverr`` (two gates) arrives at 35 ns against
       a strobe window that ends at 30 ns (-5.3 ns), and the TAP would
       sample ``jtag_tms`` at 30 ns inside the 25 to 35 ns drive window.
     - high
     - The JTAG ports and ``test_phase`` keep their ``test_clk`` timing,
       ``jtag_trst_n`` stays high and no JTAG operation runs. Each input
       changes 5 ns after its group's edge and each output is strobed 5 ns
       before the group's next edge, so ``apb_pslverr`` has 35 ns from its
       inputs' change to its strobe.
     - The top's sign-off in ``shift`` and ``capture`` at both corners.
   * - CR-2
     - Counted from the rise of ``test_phase``, the scan description forces
       inputs at 35 ns and strobes at 45 ns, in the next cycle, so every
       vector is one cycle off.
     - medium
     - Every change and strobe is stated against its group's edge, and the
       scan description gives each in its tester cycle, the strobes in the
       cycle after the edge that launched the value.
     - Scan description written from the final netlist, and the netlist
       shift simulation that follows it (run record of the hand-off).
   * - CR-3
     - The port reference still gave the old protocol (``scan_in`` within
       5 ns of the top's edge, strobe at 30 ns).
     - medium
     - The protocol is stated once, in the port reference's Scan section,
       and the plan derives the constraints from it.
     - Reading of both documents.
   * - CR-4
     - In ``capture`` an input into the top's registers has 5 ns plus the
       top's latency (about 7.9 ns at slow), where ``func`` budgets an APB
       input at 11 ns inside.
     - medium
     - The plan states the capture bound; the APB input paths are timed
       against it.
     - The top's sign-off in ``capture``.
   * - CR-5
     - The partition's test budgets left out the top's latency to the
       partition's clock pin: ``fe_ready`` at 31 ns reaches the top's pin
       2.3 ns late, and ``u_branch0`` takes ``scan_in`` about 3 ns after its
       pin's edge, under the 5 ns minimum.
     - medium
     - With the ports timed against their group's clock at the partition's
       pin (CR-10), the partition's budgets are 11 ns on ``fe_*`` and 5 to
       28 ns on ``scan_in`` again, with 1 ns for the top's buffer. (The reset
       pin changes only while the shift clocks are still.)
     - The partition's sign-off in ``shift`` and ``capture``.
   * - CR-6
     - The partitions' configuration fields have no reader in the top, so a
       shadow copy would be dead, and equal registers can be merged back
       into one.
     - medium
     - The shadow no longer holds those fields. Synthesis keeps every
       register by name, and the floorplan check counts each partition's
       91 port registers in its region.
     - Synthesis (4 x 91 registers) and the floorplan check.
   * - CR-7
     - If the APB holding register were reset by ``apb_presetn``, an APB
       reset during a load could give each partition's copy a different
       mix of old and reset bits.
     - medium
     - None needed: the holding register has no reset and changes only when
       a transfer starts with request and acknowledge low. The plan says so.
     - ``+test=resets_domains`` and ``+test=resets_sweep``.
   * - CR-8
     - A two-row strip can't lie under both a VDD and a VSS TopMetal2 line,
       and above the partitions it has no TopMetal1, so the plan's feed of
       the strip was wrong.
     - medium
     - The plan states the feed that the grid gives the strip, and the
       strip's cells are in every IR run of the top.
     - The top's sign-off IR at its ten taps per rail, and the flat IR
       check.
   * - CR-9
     - Smaller points: the port registers lie 220 to 300 um from the pins,
       not 100 um; "first stage" for the BIST copy read as a removed
       register; the band's own utilization; ``scan_en`` is not timed; the
       boundary hold budget; the partitions' IR crossings move with them.
     - low
     - Each is stated in the plan; the partition's IR sources are written
       again from the new top.
     - The hold-buffer area check and the partition's sign-off IR.
   * - CR-10
     - Stated against a virtual tester clock, the single drive and strobe
       window read as -3.5 to 6.5 ns in and 3.5 to 13.5 ns out against the
       mean clock arrival of the registers, which the test-mode budgets of
       the project's own sign-off configuration then refused (0 ns at most
       and 10 ns at least; those budgets were the project's, not the
       specification's limits or a rule of sign-off).
     - medium
     - Each port is timed against the clock of the group that takes or
       launches it. Later replaced by the protocol's own figures (CR-11 to
       CR-15, specification, Tester protocol): the branch links from the
       group's edge, the top group's ports from its registers' arrival.
     - The top's sign-off (sdc and slack in ``shift`` and ``capture``).
   * - CR-11
     - With the partition's link stated from its clock pin (1.5 to 4.5 ns
       in), its budget of 1.5 to 3.0 ns against the registers' arrival
       would also pass ``-min 1.5`` counted from the registers, a change
       stated 2.67 ns after the pin at slow where the protocol allows 1.5 ns
       (insertion 1.17 ns left out), so hold 1.17 ns optimistic.
     - medium
     - The link is stated against the registers' mean arrival with the
       bounds over the top's pin arrival (1.0 to 3.0 ns) and the
       partition's insertion (up to 1.5 ns): 0 to 5.0 ns in, 5.5 to 10.5 ns
       out, and the budgets are the same figures.
     - The partition's sign-off (sdc, and slack in ``shift`` and
       ``capture``).
   * - CR-12
     - The review's copy of the top's budgets held only the ``fe*`` entry,
       so ``scan_in``, ``scan_out`` and the APB, ``corr``, ``det`` and
       ``dl`` ports looked unchecked; stated 4.5 ns against the arrival,
       the APB inputs would be 2.21 ns optimistic for hold at slow.
     - medium
     - None needed: the top's configuration holds those ports to 1.5 to
       4.5 ns in and 5.5 to 8.5 ns out in ``shift`` and ``capture``.
       ``scan_in`` is counted from the top group's arrival, like the other
       inputs of the group, which is 3.71 ns or more after the edge at slow
       and so earlier than the protocol's 4.5 ns.
     - The top's sign-off (sdc in ``shift`` and ``capture``), the flat
       timing of ``scan_in`` into ``u_branch0``.
   * - CR-13
     - The partition's latest change left out the top's port buffer (up to
       0.4 ns): at a pin arrival of 1.0 ns the change reaches the pin at
       4.92 ns against a maximum of 4.5 ns, and ``fe_ready`` must leave by
       31.08 ns against the stated 31.5 ns.
     - low
     - 0.5 ns added to both maximum figures (5.0 ns in, 10.5 ns out).
     - The partition's sign-off (sdc), the flat timing in ``shift`` and
       ``capture``.
   * - CR-14
     - The specification gave three figures for the partition's ``fe_*`` in
       the test modes: 11.0 ns in the partition's budget table, 1.5 to 4.5
       and 5.5 to 8.5 ns in the protocol's table, and 1.5 to 3.0 and 7.0 to
       8.5 ns in the sign-off configuration.
     - low
     - One figure, CR-11's, in both tables and the configuration.
     - Reading of the specification against the partition's configuration.
   * - CR-15
     - ``scan_en`` is held by case analysis in each test mode, so its change
       at 24.5 to 25.5 ns, about 1.2 ns after ``u_branch0``'s registers
       clock at slow and some 17 ns before the top's next edge, is timed by
       no run.
     - low
     - ``capture`` states the enable as an input of ``u_branch0``'s group
       by the tester protocol, at both levels, instead of its case
       (specification, Tester protocol). Reviewed again as SE-1 to SE-8.
     - The top's sign-off in ``capture`` (its own registers), the
       partition's sign-off in ``capture`` (from its pin), and the flat
       timing in ``capture`` at slow and fast, which prints the enable's
       worst setup and hold at every group (run record Scan enable).
   * - SE-1
     - The top's sign-off times the partitions by views written from the
       function constraints, where ``scan_en`` is held, so in ``capture``
       it checks the enable at the top's own 6,238 scan flops and gates
       only. ``u_branch0``'s hold window is 4.5 ns after its edge at the
       ``test_clk`` pin, and none at a register arrival of 4.5 ns.
     - high
     - The flat timing of both levels is the run that times the enable at
       the partitions' registers, and prints its worst setup and hold at
       every group. The port reference and the specification say which run
       times it where.
     - ``check-flat-timing``, ``capture`` at slow and fast (run record Scan
       enable), seen failing on a change placed before ``u_branch0``'s edge.
   * - SE-2
     - The partition's latest change, 19.5 ns after its registers' arrival,
       left out the top's tree to the partition's pin (3.7 mm or more to
       ``u_branch3``).
     - low
     - 2.5 ns for the top's tree: the partition states 0 to 22.0 ns, in its
       constraints, configuration and the specification.
     - The partition's sign-off (sdc and slack in ``capture``).
   * - SE-3
     - The partition's earliest change, 0 ns after its registers' arrival,
       rests on ``u_branch0``'s registers clocking at most 4.5 ns after its
       edge in test mode, which no document showed. The scan description
       gave the partitions' registers 1.0 to 3.0 ns.
     - medium
     - The scan description gives the partitions' registers up to 4.5 ns
       after their edge. The arrivals and the enable's hold at
       ``u_branch0`` are measured flat at both corners.
     - ``check-flat-timing``, ``capture``: the enable's hold at
       ``shift_clk_b0`` (run record Scan enable).
   * - SE-4
     - A clock gate built from a latch would be timed a cycle off, because
       the top's falling edge coincides with the change's launch edge.
     - none
     - None needed: every clock gate is the library's integrated
       ``sg13g2_slgcp_1``, whose test enable has setup and hold to the
       rising clock edge.
     - The top's and the partition's sign-off in ``capture`` (setup and
       hold of each gate's ``SCE``).
   * - SE-5
     - The scan description started the first tester cycle at a falling
       edge 15 ns before the top's edge, against its own cycle start and the
       port reference, which would put the enable's change on
       ``u_branch0``'s edge. It also still named the enable held by case
       analysis, and did not say that it is 1 before the first shift.
     - medium
     - The description's generator states the cycle from the rising edge
       at which ``test_phase`` rises, the enable timed in ``capture``, and
       the enable at 1 before the first cycle.
     - The hand-off's scan description, written again from the released
       netlists.
   * - SE-6
     - The launch of an input delay against a propagated generated clock
       could carry the clock's source latency, which would make the hold
       at ``u_branch0`` optimistic.
     - medium
     - Confirmed: the top's ``capture`` report launched the enable 0.573
       ns after ``shift_clk_b0``'s edge at fast, the shift clock
       generator's delay. The enable is now launched by a virtual clock
       with ``u_branch0``'s waveform (4.0 ns of hold left at
       ``u_branch0``). The branch links were stated against the groups'
       shift clocks and carried the same delay; they are now launched and
       strobed by virtual clocks with each group's waveform
       (``shift_clk_b<b>_tester``).
     - The top's ``capture`` report at fast and the flat timing (run record
       Scan enable).
   * - SE-7
     - The port reference gave ``scan_en`` the test clock's domain.
     - low
     - It gives the enable's change between shift and capture, timed
       against ``u_branch0``'s shift edge.
     - Reading of the port reference.
   * - SE-8
     - The reason for the 0.5 ns clock-path limit named only the
       partition's SRAM branches, not the top's shift clocks to the
       partitions in the test modes.
     - low
     - The specification gives the top's worst clock-net transitions in
       every mode.
     - The transition survey and sign-off's electrical check in ``shift``
       and ``capture`` (run record Transition limits).
