=============
Design review
=============

The plan was reviewed against the statement of work before design work began,
and again after the changes that followed. Each case below was shown with a
failing example and changed the plan as stated. Testbench runs are named by
their ``+test=`` argument. The CR cases come from reviews of the changes for
release 1.1, and the SE cases from a review of the scan enable's timing in
``capture`` for release 1.2, worked from the specification, the port
reference, the scan description and the changed constraints alone. The CG
cases come from a review of the clock gates that release 1.4 adds (31 in each
partition and 61 at the top), in ``shift``, ``capture`` and ``bist``, worked
from the specification, the port reference, the changed RTL and the
constraints of every mode.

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
       worst setup and hold at every group (run record Scan enable), all in
       release 1.2's release runs (hold at ``u_branch0`` +3.185 ns at slow,
       +1.933 ns at fast).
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
       Scan enable); for the links, the top's ``shift`` and ``capture``
       sign-off in release 1.2's release run and its sdc check (run record
       Scan enable, section The branch links and the budgets).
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
   * - CG-1
     - In ``func`` at slow, ``cfg_load`` (``req_sync && !cfg_ack &&
       datapath_idle && apb_rst_n``) leaves ``u_config_shadow`` and crosses
       about 3.6 mm of the band to ``g_port[3].u_port_register.u_load_gate``.
       This is the top's longest register path: -0.568, -0.077 and +0.276 ns
       from ``datapath_idle`` and ``u_config_shadow.u_apb_reset.released`` to
       ``g_port[3]``'s ``cfg_step`` in the run records of the top's closure
       and of release 1.1, and the released top has +0.098 ns of worst setup.
       The gate moves the endpoint from the registers' D pins to its
       ``GATE`` pin, at the head of the 75 registers' subtree (a drive-1 gate
       and at least one level of leaves for clusters of 8). If the tree
       builder balances those registers with the rest, the pin clocks ahead
       of them by the gate's delay and the leaves, about 0.3 to 0.5 ns at slow
       (estimate), and the gate adds its own setup. If it does not, the
       registers clock that much late, and their paths into the partitions
       lose it instead. Against this, the mux in front of each register goes
       and the net's load falls from about 360 selects to 7 pins. The gated
       top has not been synthesized or placed, so the balance is unknown.
       ``g_port[0..2]`` have shorter wires, and
       ``u_config_shadow.u_load_gate`` is local to the load's logic.
     - high
     - None needed, by the layout: on release 1.4's top the load's gate
       enable (``cfg_load_enable``, CG-3) reaches
       ``g_port[3].u_port_register.u_load_gate`` with +3.282 ns of setup in
       ``func`` at slow, and the nearer port registers' gates with +4.07 to
       +5.16 ns. The gate's pin clocks ahead of its registers, and the
       enable now drives 7 pins where it drove about 360 selects. The load
       with the APB reset's term, now at the registers' data, reaches
       ``g_port[3]``'s ``cfg_step`` with +0.447 ns, and the top's worst
       setup is +0.077 ns, in the power combiner.
     - The top's sign-off, setup in ``func`` at slow, in release 1.4's
       release run, and the flat timing in ``func``.
   * - CG-2
     - The ordered capture simulation shifts in 1 in
       ``u_config_shadow.cfg_loaded`` and 0 elsewhere, and checks only the
       ``cfg_loaded`` copies and ``bist_busy``, none of them behind a gate.
       With every other register at 0, every new gate's enable is 0, so the
       run passes whether a gate follows its enable, stays open (a latch that
       keeps the 1 of ``scan_en`` through the capture edge, or an ``SCE`` on
       ``test_mode``) or stays shut. The shift simulation shows only that
       the gates open in ``shift``. No run shows the latch state at a capture
       edge, or a cross-group enable (CG-7) taking the shifted state.
     - medium
     - Four pairs of cells in the ordered capture simulation, each gated
       register at 0 with a D input of 1 before capture: ``u_branch0``'s
       ``corr_valid`` at 1 and ``corr_first`` at 1, with
       ``u_correlation_output0.out_first`` expected 1 (the top's event, the
       first, opens the gate from the shifted ``corr_valid``); the same in
       ``u_branch1`` with ``corr_valid`` at 0, expected 0; lane 0's
       ``word_valid`` and ``word_window_first`` at 1 in ``u_branch2``, with
       ``u_readout.corr_first`` expected 1; the same in ``u_branch3`` with
       ``word_valid`` at 0, expected 0.
     - ``netsim-capture`` on the released netlists, and its failing run with
       the two shut gates forced open by their test enable
       (``CAPTURE_FAULT=+gates_open``, run record Power recovery).
   * - CG-3
     - Three enables hold a reset that asserts at once, asynchronously to the
       gate's clock: ``cfg_load`` holds ``apb_rst_n``
       (``u_config_shadow.u_apb_reset``), ``transfer_start`` holds
       ``core_rst_n`` and ``snapshot_load`` holds ``!core_rst_n``
       (``u_apb_registers.u_core_reset``). In ``func``, ``apb_presetn`` falls
       inside the gates' setup and hold window of the core edge on which
       ``cfg_load`` is 1 (the one load cycle of a transfer). The latches of
       ``u_config_shadow.u_load_gate`` and
       ``g_port[0..3].u_port_register.u_load_gate`` resolve each on its own,
       some late, giving a full, late or short pulse, while ``cfg_ack`` and
       ``cfg_loaded`` take their own outcome. Some partitions can then run
       the next replay on the new steps and others on the old, until the
       reset values load at the next idle point. Before the gates the same
       select reached every register's mux, so the race is not new, but the
       port reference says only that loads are blocked. For
       ``u_holding_gate`` and ``u_snapshot_gate`` it is harmless: the core is
       in reset, so no load reads ``cfg_data``, which is loaded whole by the
       transfer after the reset, and ``snapshot`` is cleared on the later APB
       edges of the core reset.
     - low
     - The APB reset reaches the core only as a level through a two-stage
       synchronizer (``u_config_shadow.u_apb_reset_sync``), and the load's
       enable (``cfg_load_enable``) holds that level with the synchronized
       request, the missing acknowledge and the idle datapath. It is both the
       gates' enable and the registers' select, so every register of a load
       takes it on one edge, and no asynchronous path from ``apb_presetn``
       reaches a load. None needed for ``u_holding_gate`` and
       ``u_snapshot_gate``, whose registers a later transfer or the reset's
       own edges load whole.
     - Sign-off's crossing check in ``func`` and ``bist`` with the APB
       reset's entry narrowed to the APB domain, which names
       ``u_config_shadow.u_apb_reset`` on the RTL before the change and
       passes after it (run record RTL faults). ``+test=resets_domains`` and
       ``+test=resets_sweep``.
   * - CG-4
     - The top's sign-off configuration declares ``status_data`` into
       ``u_apb_registers.snapshot`` a qualified crossing, which the crossing
       check accepts where the select, enable or clock gate follows from a
       listed synchronizer. ``u_snapshot_gate`` opens on ``!core_rst_n ||
       (status_req && status_ack_sync)``, so during a core reset it opens
       without the synchronized acknowledge. The data mux then selects 0,
       but a check that reads the gate alone can find the crossing
       unqualified.
     - low
     - None needed: sign-off's crossing check passes the gated top in
       ``func`` and ``bist`` (12 of 12 items), the snapshot's qualified
       crossing with it. The core's reset term keeps the snapshot's clear as
       the port reference gives it.
     - Sign-off's clock-domain crossing check in ``func`` and ``bist``, in
       release 1.4's release run. ``+test=resets_core``.
   * - CG-5
     - Shift, every gate of the table above: none found. Each ``SCE`` is on
       ``scan_en``, which ``shift`` holds at 1 and the tester raises before
       the first shift cycle. No gate is cascaded behind another, and none
       has a reset or a ``test_mode`` term. With ``test_mode`` at 1,
       ``u_clock_branch<b>`` gives ``u_branch<b>``'s ``clk`` its
       ``shift_clk_b<b>``, and ``u_clock_core`` and ``u_clock_apb`` both give
       ``shift_clk_top``, so the four APB gates clock with the top group, as
       their registers' chains assume. Every shift clock starts low and first
       rises in its own slot, so each latch has been transparent with
       ``scan_en`` at 1 before the first shift edge. The reset pins reach the
       gated registers' asynchronous resets directly in test mode and are
       held inactive.
     - none
     - None needed.
     - Shift simulation through every chain on the placed netlist of both
       levels (``netsim-shift``), in which every register behind every gate
       lies in a chain.
   * - CG-6
     - ``scan_en`` into ``SCE``, every gate: none found. The latch is opaque
       while its clock is high and ``GCLK`` is 0 while it is low, so a change
       of ``SCE`` matters only near a rising edge. The fall comes 5 ns after
       ``u_branch0``'s last shift edge and 15 ns before the top's capture
       edge, and the rise 5 ns after ``u_branch0``'s capture edge and 15 ns
       before the top's next shift edge. ``u_branch3``'s clock falls at 25
       and 65 ns, with the change. That fall only opens the latch, with
       ``GCLK`` at 0 either way, so no pulse is cut short or added. The gates
       sit ahead of their registers' leaves, so the enable's hold at a gate
       is larger than at the registers (+3.185 ns at slow, +1.933 ns at fast
       at ``u_branch0`` in release 1.2), and its setup is 15 to 35 ns less
       the gate's lead.
     - none
     - None needed.
     - The top's and the partition's sign-off in ``capture`` (setup and hold
       of every gate's ``SCE``), and the flat timing in ``capture``, whose
       enable figures by group take every endpoint of ``scan_en`` on that
       group's clock, the gates' ``SCE`` among them.
   * - CG-7
     - Capture order, every gate: none found. Each partition gate takes its
       enable from the partition's own registers (``rot_valid``, ``rot_sc``,
       ``issued_d1``, ``slot_valid``, ``slot_last``, ``high_pending``,
       ``last_delay``, ``last_late``, ``parity``, the partition's
       ``bist_en_q``, lane 0's ``word_valid``, ``running``,
       ``index_valid``), so no top register reaches a partition gate. The only
       cross-group enables are those of
       ``u_correlation_output0..3.u_word_gate``, on each partition's
       ``corr_valid`` register. The top's latch is transparent from 20 to
       40 ns, after the partitions' last
       shift edges (5 to 20 ns, registers up to 4.5 ns later), and closes on
       the top's capture edge, the first event, so it takes the shifted
       ``corr_valid`` as the ordered capture assumes. The partitions'
       latches (transparent from 25 to 45 ns for ``u_branch3`` up to 40 to
       60 ns for ``u_branch0``) see only their own registers. The top's latch
       opens again at 60 ns, after the partitions' events, and the 1 of
       ``scan_en`` at 65 ns opens it for the next shift edge whatever
       ``corr_valid`` is. ``corr_valid`` to the gate is a path from a
       partition to the top, timed to the top's next edge (20 to 35 ns) like
       the registers' own data.
     - none
     - None needed.
     - Flat timing in ``capture`` at slow and fast. The capture simulation
       with the cells of CG-2.
   * - CG-8
     - Enable sources, every gate: none found. Every enable comes from
       scanned registers of its own group, from a partition's ``corr_valid``
       (CG-7), or from ports that the tester drives in ``capture``:
       ``apb_psel`` and ``apb_penable`` (``u_setup_gate``,
       ``u_config_gate``), and ``rst_core_n`` and ``apb_presetn`` through the
       test-mode bypass of the reset synchronizers (``u_snapshot_gate``,
       ``u_holding_gate``, the five load gates), held inactive. The APB
       inputs change 1.5 to 4.5 ns after the top's registers clock, while
       the latch is opaque. No SRAM output, TAP register or unscanned cell
       reaches an enable. After reset every enable is known, because each
       term is a register with a reset or is ANDed with one (``rot_sc`` with
       ``rot_valid``, ``slot_last`` with ``slot_valid``), so no latch holds X.
       Registers without a reset behind a gate now stay unknown until their
       first load, and none of them reaches a control output: ``bist_fail``
       compares only under ``check_valid_d1`` or ``check_second``, ``det_*``
       show data only with ``det_valid``, and chain ends have a reset.
     - none
     - None needed.
     - The netlist X check (``netsim-xcheck``) and the four-state runs of the
       gated RTL.
   * - CG-9
     - BIST, ``g_lane[h].u_lane.u_bist_gate``: none found. The copies
       ``bist_addr_q`` and ``bist_data_q`` load on the edges where the
       partition's ``bist_en_q`` is 1, and the lane's ``bist_en_q``
       (``A_BIST_EN``) loads that value on the same edge. In every cycle with
       ``A_BIST_EN`` at 1 the copies therefore hold the command of the cycle
       before, as they did ungated, and the controller issues no access in
       the 2 cycles after the rise and the 12 before the fall.
       ``check_bit_d1`` is compared two cycles after ``bist_read``, which
       needs ``bist_en_q``, so it holds a current bit. ``read_data`` stays
       behind ``u_capture_gate`` (``mem_read || bist_read``). While
       ``A_BIST_EN`` is 0 the copies hold the last BIST command, or X from
       power-up to the first run, which the macro ignores because it
       selects its port by ``A_BIST_EN``. The partition's command stage is
       not gated.
     - none
     - None needed.
     - BIST simulation of all 20 banks on the placed netlist, clean and with
       the stuck cell in bank 9 (``netsim-bist``). ``+test=bist`` and
       ``+test=control``.
   * - CG-10
     - BIST and refill, ``u_read_gate``, ``u_record_fifo.u_write_gate`` and
       ``u_spare_gate``: none found. ``u_read_gate`` opens on
       ``read_capture`` (``ram_men && ram_ren`` registered) or
       ``check_first`` (``bist_en_q && bist_men_q && bist_ren_q``
       registered), the cycle after the bank's pins carried a read, so
       ``read_data`` takes ``A_DOUT`` in the same cycle as before: a
       functional read is summed at ``c_valid``, a BIST read compared at
       ``check_second``, a refill read reaches the FIFO at ``flight[2]``. The
       macro's output changes only on a read (a read with a write, a
       write-through, is excluded by the wrapper's assertion). The BIST
       stages (``bist_*_p``, ``bist_*_q``) and ``check_first_data`` and
       ``check_second_data`` are not gated. The FIFO gates see no record and
       no refill while ``fifo_block`` holds the record port, from nine cycles
       before ``A_BIST_EN`` rises to a cycle after it falls.
     - none
     - A third BIST run with the stuck cell in bank 19, a top bank read
       through ``u_read_gate``, whose fail bit alone must be set.
     - ``netsim-bist`` (clean run, stuck cell in bank 9, stuck cell in bank
       19) on the released netlists. ``+test=bist`` and ``+test=records``.
   * - CG-11
     - Enable depth and the SRAM paths, every gate but those of CG-1: none
       found at RTL. The lane enables are at most four levels from the lane's
       registers (``u_last_gate``: ``rot_valid`` and a 10-bit constant
       compare of ``rot_sc``), and the phasor's and readout's are registers.
       In the accumulators, ``even_load``, ``pair_in``, ``slot_load`` and
       ``single_in`` take four to five levels from the power combiner's
       output registers across the band, as the former data selects did,
       now ending at a gate's pin, which clocks ahead of the registers where
       the tree balances them (CG-1).
       ``u_correlation_output<b>.u_word_gate`` takes ``corr_valid`` into one
       gate instead of 140 selects. The hold, chain, late and out gates take
       one or two levels from ``pair_delay`` and ``single_delay``. The
       accumulators' ``read_data`` and ``sum`` now clock behind gates, as the
       lanes' ``read_data`` already did, and the SRAM read margin (about
       0.55 ns) and the SRAM input hold depend on where those registers clock
       against the banks' early branch.
     - none
     - None needed, on the condition that sign-off passes. Synthesis of the
       gated partition left 0.04 ns (estimate), and the gated top has not
       been synthesized.
     - Both levels' sign-off, setup and hold in ``func`` and ``bist`` at
       both corners on the gated layouts, including the SRAM read and the
       SRAM input hold.
   * - CG-12
     - Resets, every gate: none found. Each gated register with an
       asynchronous reset keeps it on the gated clock's process
       (``u_phasor.phase``, ``u_readout``'s ``corr_sc``, ``corr_first`` and
       ``corr_last``, the port registers' and shadow's fields, the status
       counters, the APB access, configuration and snapshot registers), so
       the reset acts with the gate shut. The one synchronous clear behind a
       gate, ``snapshot``'s on a core reset, has ``!core_rst_n`` in its
       enable, and the APB side's copy of the core reset rises only on the
       second ``apb_clk`` edge after the pin, so at least two edges clock the
       clear. ``status_data`` and ``cfg_data`` had no reset before.
     - none
     - None needed (CG-4 for the crossing).
     - ``+test=resets_core``, ``+test=resets_domains`` and
       ``+test=resets_sweep``. ``netsim-xcheck``.
   * - CG-13
     - Groups, every gate: none found. Each gate and all the registers on its
       ``GCLK`` lie in one module on one clock: a partition's on its ``clk``,
       the top's core gates on ``core_clk`` and its APB gates on
       ``apb_clk``, both ``shift_clk_top`` in test. The port registers are
       top registers placed in the band under their partition, in the top
       group with their gate. No gate clocks registers of two groups.
     - none
     - None needed.
     - The scan description (each chain's segments by group) and
       ``netsim-shift``.
