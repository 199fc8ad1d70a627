=======================================
Mestre-PRACH combiner specification
=======================================

Design
======

Mestre-PRACH combines repeated PRACH preambles for the receiver of an LTE-M
satellite base station. Terminals pre-compensate their Doppler shift, and the
payload replays the preamble repetitions from its buffer, one beam at a time.
The block searches a grid of residual frequency-offset hypotheses across those
repetitions for four receive branches, returns the combined delay profiles'
peaks to the MAC, and passes the downlink scheduler's bus from west to east.

It is implemented in IHP SG13G2 with a 127.5 MHz core clock (7.84 ns). The
design has two levels. The partition is hardened once and placed four times.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Estimate
     - SRAMs
   * - partition
     - ``prach_branch``
     - ``u_branch0`` to ``u_branch3``
     - 21,000 cells, 1.3 mm2
     - 4, one per lane
   * - top
     - ``prach_top``
     - 1
     - 28,000 cells of its own, 1.45 mm2
     - 4, one per hypothesis

Every SRAM is the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind the wrapper
``sram_512x64``. The number of hypotheses is ``prach_pkg::LANES``, the number
of lanes in a partition. It is 4, and the RTL works for 2, 3 and 4. The top
has as many hypotheses as a partition has lanes. The ``hyp`` ports are 2 bits
wide whatever ``LANES`` is.

RTL freeze
----------

The RTL is frozen with the top's first routed layout, and the outline with it:
3,904 x 1,952 um (7.62 mm2), derived in Floorplan. The last changes before the
freeze, each with its reason:

* the record FIFO and the zone search moved into the hypothesis banks, because
  the top's flip-flop tables made 36% of its cells and its global route
  overflowed (Compare chain, Record FIFO),
* the record port uses the bank's write cycles only, because synthesis found
  the profile bus's path into the FIFO's count with 0.01 ns to spare,
* a zone that runs past lag 838 ends at lag 838, as Zones and records states,
  which the RTL did not do.

A later change to the RTL needs a reason from a report, a review or a failing
test, and is recorded with it in the run records.

One change followed the freeze. The partitions take their configuration and
BIST command from port registers of their own (Partition port registers),
because the top's sign-off found the single configuration register's bus into
``u_branch3`` 0.05 ns short in ``func`` and 1.21 ns short in ``capture``. No
cycle at any port changed, and the run record of the top's closure has the
reports before and after.
The readout's reset assertion, which synthesis ignores, was corrected to start
at a reset's second falling edge, because a gate simulation from a random
state held the reset from time 0 with no edge of its own.

A second change followed release 1.0. The power combiner's first stage formed
the 8 x 9 cross product of each component straight from the profile input's
register: 6.92 ns from clock to D at slow through 26 stages, -0.198 ns in the
top's sign-off, its cells alone near 85% of the period less uncertainty. The
cross product is now taken as two 4 x 8 products on the halves of ``h`` and
added in the second stage, within the same two stages, so no port, value or
latency changed. Synthesized alone, stage 1 went from 7.32 to 5.63 ns and stage
2 from 8.29 to 7.86 ns (before repair). The testbench runs pass in both
simulators, and a bounded model check of the old and new modules, each from a
free state, found every port equal in cycles 4 to 7. The combiner has no
feedback, so each output from cycle 4 on depends only on the last four inputs;
no unbounded proof was run. The run record of the top's closure for release
1.1 has the path on the layout.

Release 1.4 changes the RTL for power, with the power breakdown of release 1.3
as its reason (run record Power recovery). It puts clock gates on the register
groups that load in part of the cycles (Clock gating) and takes the load
condition of a group into its gate's enable instead of the registers'
selects. No port of either level and no cycle at a port changes, and no
register group goes. Each hypothesis accumulator gains one register, the
registered read of its bank, which opens its read register's gate. The
testbench of release 1.3 is held unchanged for this release and passes in both
simulators and in sign-off's bench and gate simulations.

Release 1.5's RTL mends four faults of release 1.4's top, each with a testbench run or
a sign-off check that failed before the change (run record RTL faults). The
record FIFO's write buffer holds two records, because a zone cut short at lag
838 completes fewer than 13 cycles after the zone before it (Record FIFO). A
BIST request holds only a partition that no other partition has started a
window ahead of, and idle waits until every partition has read out the same
windows (Activity and configuration loads, Memory BIST), because a partition
held between replays could be needed for a window that the others had read
out, which hung the datapath. The TAP takes the BIST status as one word by a
toggle handshake (Memory BIST), because its bits crossed separately and a
capture could show done without the bank fail bits. The APB reset reaches the
configuration load through a synchronizer (Clock gating), because its
asynchronous assertion could split a load across the load's registers. No
port of either level changes, and the partitions' RTL and layout are those of
release 1.4.

Releases
--------

Release 1.0 is declared from the layouts at commit ``2a2d830``. The
partition is signed off. The top is not: its function and BIST setup misses
by up to 0.284 ns at the slow corner on nine endpoints, and its hold cells
take 2.28% of its cell area against 2% (run record Release 1.0).

Release 1.1 is declared from the layouts at commit ``06088eb`` (the
partition's inputs are those of ``bb3213d``, where it was judged). Both levels
are signed off: each gave SIGNOFF PASS under the release bars, and the
project's own checks and netlist simulations pass (run record Release 1.1).
Its changes from release 1.0 are the test-mode port delays by the tester
protocol (Tester protocol), the routed repairs on sign-off's parasitics in
every mode at both corners, the power combiner's first stage (RTL freeze) and
the core clock root (Band insertion).

Release 1.2 is declared from the layouts at commit ``48e28f1``. Both levels
are signed off: a fresh clone at that commit gave SIGNOFF PASS under the
release bars at both, and the project's own checks and netlist simulations
pass (run record Release 1.2). It adds the transition limits (Transition
limits), the scan enable timed in ``capture`` and the branch links launched
from each group's edge (Tester protocol), spare cells at both levels (Spare
cells), a 0.1 pF load on the partition's outputs, and the hand-off's
parasitics from sign-off's extraction. The partition's clock insertion misses
its budget (Partition clock insertion).

Release 1.4 is declared from the layouts of commit ``fde42f4``. Both levels
are signed off: a fresh clone at that commit gave SIGNOFF PASS under the
release bars at both, and the project's own checks and netlist simulations
pass (run record Releases, section Release 1.4). It keeps release 1.3's
function, now in the RTL of record, and recovers power at the workload (Power
at the workload): clock gates (Clock gating), clock tree leaves sized to their
load, and a power recovery stage on the routed database. The block draws
230.05 mW at the workload against release 1.3's 294.57 mW by the same measure.
The partition's clock insertion misses its budget by more than before
(Partition clock insertion).

Release 1.5 is declared from the layouts of commit ``36befad``. Both levels
are signed off: a fresh clone at that commit gave SIGNOFF PASS under the
release bars at both, and the project's own checks and netlist simulations
pass (run record Releases, section Release 1.5). It mends four faults of
release 1.4's top RTL (RTL freeze). The partition's layout is release 1.4's.
The top is laid out again, with its core reset synchronizer, bypass and
partition reset buffer beside its pin (Floorplan), and its routed ECO repairs
hold to 0.02 ns past the target (Hold buffers). The block draws 230.94 mW at
the workload.

Changes after release 1.2
-------------------------

Release 1.3 changes the function in the metal and via layers only, on the
layouts of release 1.2, with their spare cells (Spare cells). It makes one
change, in the top's own logic. The RTL, testbench and layout scripts of
release 1.2 stay as they are, so that make rebuilds release 1.2's databases.
The change to the RTL and the testbench is a patch in ``eco/``, which make
applies to a copy of the sources, and the change to the layout is a script run
on the top's final database (ECO in metal).

From release 1.4 on, the change is part of the RTL and testbench of record, and
both levels are built from them by the normal flow, so ``status_data[129]``
and ``snapshot[129]`` are synthesized, placed, stitched and clocked as every
register is. The patch and the stage of the change in metal are no longer in
the mainline. They stay at commit ``8a7eab7``, where ``make eco-signoff``
rebuilds release 1.3.

Release 1.3 is declared from the layouts of commit ``8a7eab7``: release
1.2's partition and the top after the change in metal. Both levels are signed
off: a fresh clone at that commit gave SIGNOFF PASS under the release bars at
both, the top's with the frozen check passing against release 1.2's top, and
the project's own checks and netlist simulations pass (run record Releases,
section Release 1.3).

``STATUS[5]`` shows whether the top is synchronised to the profile stream
(Profile order and resynchronisation). The top drops the words of a stream
that it is not synchronised to without counting them, and a replay dropped
this way gives no records and leaves the replay number as it was. Software
could therefore tell a top that waits for the first window of a replay from
one that finds no preamble only by watching the replay number over a whole
replay. An engine that never sets ``corr_in_first`` on hypothesis 0, lag 0,
for example, held the top unsynchronised with no error counted. With the bit,
software can confirm after a core reset that the returned profiles are taken
before it reads an absence of records as an absence of preambles, and after
``PROFILE_ERR`` has risen it can see when the top has taken up the stream
again. The interface reference gives the bit (Register map).

The sequence check's ``synchronised`` register reaches the APB side as the
other status bits do. It is one more bit of the core's status holding register
(``status_data[129]``), loaded on the capture, and one more bit of the APB
snapshot (``snapshot[129]``), loaded and cleared with the others. The
``STATUS`` select of the read multiplexer adds it to bit 5. No port, width,
latency, SRAM or other register changes. The status holding register keeps its
crossing scheme, because the new bit is held and taken exactly as its other
bits are.

In release 1.2's synthesized netlist, ``STATUS[5]`` reads 0 because no term
of the read multiplexer drives it, and the read data register's bit 5 takes
the other registers' bit 5 through a NAND of AND-OR-invert terms. The change
adds two registers and five gates there, which one cluster's mix holds:

.. list-table:: Cells of the change on release 1.2's netlist
   :header-rows: 1

   * - Cell
     - Spare
     - Inputs
     - Output to
   * - ``status_data[129]``
     - ``sg13g2_sdfrbpq_1``
     - ``CLK`` from a core clock leaf, ``RESET_B`` on the cluster's
       ``sg13g2_tiehi``, because the holding register has no reset
     - the snapshot's gate
   * - holding multiplexer
     - ``sg13g2_mux2_1``
     - ``A0`` from ``status_data[129]``, ``A1`` from
       ``u_profile_input.synchronised``, ``S`` on the holding register's load
       select
     - ``D`` of ``status_data[129]``
   * - ``snapshot[129]``
     - ``sg13g2_sdfrbpq_1``
     - ``CLK`` from an APB clock leaf, ``RESET_B`` on the snapshot's reset
       net
     - the read term
   * - snapshot load
     - ``sg13g2_a22oi_1`` and ``sg13g2_inv_1``
     - ``A1`` on the snapshot's load select, ``A2`` from ``status_data[129]``,
       ``B1`` from ``snapshot[129]``, ``B2`` on the snapshot's hold select
     - ``D`` of ``snapshot[129]``
   * - read term
     - ``sg13g2_a21oi_1`` and ``sg13g2_inv_1``
     - ``A1`` on the ``STATUS`` read select, ``A2`` from ``snapshot[129]``,
       ``B1`` on the net that drives ``D`` of ``read_data[5]`` in release 1.2
     - ``D`` of ``read_data[5]``

The load, hold and read selects are nets that release 1.2's netlist already
has, each driving the same pins of the neighbouring bits. A gate takes a
select from a branch of its buffer tree that drives fewer than 8 pins, so
that the fanout limit holds. The holding bit and its multiplexer come from the
cluster nearest the status counters and the other cells from the one nearest
the APB registers, which may be the same cluster. The two registers join scan
chains of the top's group as Using a spare describes. The run record of the
profile stream state has the testbench runs and the proof that release 1.2's
synthesized netlist with these cells equals the changed RTL.

ECO in metal
~~~~~~~~~~~~

The change is laid on the top's final database by its own stage, which reads
that database, wires the spares, routes again only the nets whose pins
changed, and writes the database, DEF, netlist and SPEF into a folder of its
own. No cell is added, removed, resized or moved, so every base layer stays as
it was, and the stage fails if a cell differs from the start. The logic that
the change taps is found from the registers' names, since synthesis and
repair rename gates and nets: each select is traced from the pins of
``status_data[4]``, ``snapshot[4]`` and ``read_data[5]`` back through buffers
and inverters to the net that its tree hangs from, with the parity of the
inverters on the way. Repair puts single inverters between the buffers of a
select's tree, so two pins of one select can meet it only at its root. A new
pin takes a net of that tree with the same parity as the pin that it copies.

The layout needs three kinds of spare beyond the cells of the table:

* Every leaf of the core clock near the status counters drives 8 clock pins,
  since the tree builder fills each leaf to the fanout limit. A flip-flop with
  no leaf with room within 400 um (the level's longest wire) takes a spare
  ``sg13g2_buf_8``, the tree's own leaf buffer, on the nearest trunk net of
  its clock that drives fewer than 8 buffers. Its clock then passes as many
  buffers as its neighbours' clocks.
* A load that lies more than 400 um beyond every pin of the net that feeds it
  is fed through spare ``sg13g2_buf_8`` cells, the first beside the driver and
  one about every 800 um toward the load. ``u_profile_input.synchronised``
  lies about 1.7 mm east of the status counters. On an earlier build of the
  top a single buffer over that length gave 1.49 ns of transition, over the
  1.0 ns limit (run record of the profile stream state).
* A changed pin whose hold slack in any mode at the fast corner stays under
  0.1 ns (the flow's hold margin) after the first route gets a spare
  ``sg13g2_buf_2`` of the nearest cluster ahead of it, and the stage routes
  again.

The top's segments of the sixteen chains differ in length by one register.
Each new register joins a different one of the chains whose top segment is
shortest, so that the segments stay within one register of each other, at the
place in that segment that adds the least wire. Either
the scan input of a register or the input of the buffer that drives the
chain's ``scan_out`` can take it, where the chain reaches that pin without
inversion. A register without a reset (``status_data[129]``) takes only a
register's scan input, because in function ``scan_out`` shows the last
register of its chain, which must be known after reset (netlist X check). The shortest chains may pass far from the spares, but every chain
ends at the west edge beside the APB registers. ``SCE`` takes the nearest
branch of the ``scan_en`` tree that drives fewer than 8 pins.

Data flow
=========

Partition
---------

Each partition serves one receive branch. It takes one 24-bit complex
subcarrier per cycle on a valid/ready link at its north edge, with the
subcarrier index (0 to 838) and the repetition number as tags. A repetition
is 839 subcarriers in order, and repetitions follow each other with no idle
cycle at window edges.

``branch_input_buffer``
  registers the link beside the north pins, keeps the expected position
  (subcarrier and repetition), compares the tags with it, and broadcasts each
  sample with its position and window marks to every lane through a second
  register.

``phasor_generator``
  keeps a phase for each hypothesis. From subcarrier 4 of every repetition it
  advances each phase by its configured step, or restarts it at 0 after the
  last repetition of a window, reads the table, and precomputes the three
  terms of the next repetition's complex product (``c``, ``d - c`` and
  ``c + d``). Every lane loads its terms with the repetition's subcarrier 0.
  After reset the terms are those of phase 0.

``lane``
  registers the broadcast sample again, because one register driving four
  multipliers does not meet timing, rotates it by its hypothesis's phasor with
  three multipliers, rounds the product, and accumulates it over the
  repetitions of a coherent window in its own bank.

``branch_readout``
  registers the completed sums of the window's last repetition and sends one
  32-bit complex word per lane each cycle out of the south edge, with the
  subcarrier index and the window marks.

Top
---

The top registers each partition's readout once more beside the south pins
(``correlation_output``) and drives it to the correlation engine outside the
block. The engine returns delay profiles of 839 lags, one hypothesis at a
time and one lag per cycle, as one 128-bit word that carries the four
branches.

``profile_input``
  registers the returned words at the pins and checks their order.

``power_combiner``
  squares each branch (eight 16-bit squarers), adds the four branches,
  shifts the sum right by the configured amount and saturates it to 32 bits.
  A component ``x = 256 h + l`` (``h`` signed, ``l`` unsigned) is squared in
  two register stages: the first forms ``h^2``, ``l^2`` and the cross product
  as ``h[7:4] l`` and ``h[3:0] l``, the second adds them with their weights.

``hypothesis_accumulator``
  adds the power into the hypothesis's bank (two lags a word) across the
  windows of one replay, with saturation.

``peak_detector``
  takes the final value of each lag in the last window of a replay and keeps
  the largest value of each preamble zone across lags and hypotheses.

``record_fifo``
  holds up to 64 detection records for the MAC, which takes them on a
  valid/ready link at the east edge.

The top also contains the APB registers (``apb_registers``, with
``config_shadow`` and ``status_counters`` on the core side), the memory BIST
controller (``mbist_controller``), the JTAG TAP (``jtag_tap``), the shift
clock generator (``test_clock_generator``), the downlink feedthrough
(``downlink_feedthrough``) and the activity monitor (``datapath_activity``).
Clock gates, clock multiplexers, reset synchronizers and two-flop
synchronizers are used only through the wrappers ``clock_gate``,
``clock_mux``, ``reset_sync`` and ``sync_2ff``.

Throughput
----------

A partition accepts one sample per cycle, window edges included, so a
repetition takes 839 cycles for all ``LANES`` hypotheses. The shortest window
is 4 repetitions (3,356 cycles). Its ``LANES`` profiles of 839 lags take at
most 4 x 839 = 3,356 cycles to return, so the top accepts a profile word in
every cycle and never needs to hold the engine back. The readout and the
profile return are valid-qualified streams without backpressure.

Downlink feedthrough
--------------------

The feedthrough carries a 128-bit bus and its valid from the west edge to the
east edge through three registers: one beside the west pins, one at mid-die
and one beside the east pins. Its latency is 3 cycles, within the 4 cycles
that the transmit chain allows. It shares the top's spine with the
correlation buses. The feedthrough runs east-west on Metal3 and Metal5 and the
correlation buses run north-south on Metal2 and Metal4, so they cross rather
than compete for tracks.

Number formats
==============

Sample and phasor
-----------------

A sample ``fe_iq`` holds I (``a``) in bits [11:0] and Q (``b``) in bits
[23:12], each a 12-bit two's complement number (-2,048 to 2,047).

A phase is a 16-bit unsigned fraction of a full turn (65,536 is one turn).
Hypothesis ``h`` has a configured step ``step_h``. The phase of repetition
``k`` of a window, counted from 0 at the window's first repetition, is::

   phase_h(k) = (k * step_h) mod 65536

The phase restarts at 0 with every window. Software programs the negative of
the offset to be removed, because the lane rotates the sample by ``c + jd``.

Phasor table
------------

The table holds one quarter of a sine at 1024 points a turn, rounded half away
from zero::

   S[n] = round(1024 * sin(2 * pi * n / 1024)),   n = 0 .. 256

so S[0] = 0, S[128] = 724 and S[256] = 1024. The generator in ``rtl/gen``
writes ``phasor_table`` from this formula. The 16-bit phase is rounded to a
10-bit index, which is split into a quadrant and a position::

   i = ((phase + 32) >> 6) mod 1024
   q = i >> 8
   k = i & 255

.. list-table:: Phasor by quadrant
   :header-rows: 1

   * - q
     - c
     - d
   * - 0
     - S[256 - k]
     - S[k]
   * - 1
     - -S[k]
     - S[256 - k]
   * - 2
     - -S[256 - k]
     - -S[k]
   * - 3
     - S[k]
     - -S[256 - k]

``c`` and ``d`` are 12-bit signed numbers from -1,024 to 1,024. Over the whole
table the largest value of ``|c| + |d|``, ``|d - c|`` and ``|c + d|`` is
1,449, so ``d - c`` and ``c + d`` also fit in 12 bits.

Complex product
---------------

The lane forms ``(a + jb)(c + jd)`` with three multipliers. This is the
three-product split of the hybrid Karatsuba multiplier in "FPGA Based Crypto
Processor for Elliptic Curve Point Multiplication (ECPM) Over GF(2^233)",
Section 6.3, applied to complex numbers::

   k1 = c * (a + b)        a + b is 13 bits
   k2 = a * (d - c)
   k3 = b * (c + d)
   re = k1 - k3 = a*c - b*d
   im = k1 + k2 = a*d + b*c

``re`` and ``im`` are exact 25-bit signed numbers. The phasor generator
computes ``d - c`` and ``c + d`` once per repetition, so a lane needs no
adder in front of two of its multipliers.

Rounding and the 1,449 bound
----------------------------

A full-scale sample rotated by 45 degrees has a component of
sqrt(2) x 2,048 = 2,896, which does not fit in 12 bits. The product is
therefore rounded to half the input's scale. The phasor's unit is 1,024
(2^10), so the shift is 11 bits, rounding halves up::

   y = (v + 1024) >>> 11

For either component ``|v| <= 2048 * (|c| + |d|) <= 2048 * 1449``, so
``|y| <= 1,449`` and the rounded component fits in 12 bits. The bound is
reached: a = b = -2,048 with the table's largest ``|c| + |d|`` gives 1,449.

Lane accumulator and the 23,184 bound
-------------------------------------

Each lane accumulates I and Q in 16-bit two's complement. A window has at most
16 repetitions, so a sum is at most 16 x 1,449 = 23,184 in magnitude, below
32,767. The addition can't overflow and needs no saturation.

A bank word holds two subcarriers: ``2j`` in bits [31:0] and ``2j + 1`` in
bits [63:32]. Each half, and each readout word, is ``{Q[15:0], I[15:0]}``
with I in the low half. ``corr_data`` carries lane ``h`` in bits
[32h + 31 : 32h].

Profile power and the 34-bit sum
--------------------------------

A profile word ``corr_in_data`` carries branch ``b`` in bits [32b + 31 : 32b]
as ``{Q[15:0], I[15:0]}``, signed. A 16-bit square is at most
(-32,768)^2 = 2^30, so one branch gives at most 2^31 and the four branches
sum to at most 2^33. The unsigned sum therefore needs 34 bits::

   P = sum over b of (I_b^2 + Q_b^2)              0 .. 2^33
   power = min(P >> shift, 2^32 - 1)              shift = 0 .. 31

The hypothesis accumulator adds ``power`` across the windows of one replay in
32 bits, unsigned, saturating at 0xFFFF_FFFF.

Partition operation
===================

Windows and replays
-------------------

``W`` repetitions form a coherent window (4 to 16) and ``N`` windows form a
replay (1 to 32), with ``W x N <= 128`` so that the repetition tag fits in 7
bits. The repetition tag counts 0 to ``W x N - 1`` across the replay.

In the first repetition of a window a lane writes its products without
reading. In a middle repetition it reads, adds and writes. In the last
repetition it reads and adds, sends the sum to the readout and writes nothing.
Because ``W >= 4``, the first and last repetitions are never the same one.
No bank is cleared between windows, because the first repetition overwrites
every word.

Tag rule
--------

The partition keeps an expected position (subcarrier, repetition). It is
(0, 0) after reset, advances by one with every accepted sample, and wraps to
(0, 0) after (838, ``W x N - 1``). Every sample is processed at the expected
position. A sample whose ``fe_sc`` or ``fe_rep`` differs from the expected
position is still processed there and counted once as a tag error
(``sts_tag_error`` pulses for one cycle, and the top counts the pulses per
branch). Tags never move the expected position, so a wrong tag can't
desynchronise the stream, and a lost or extra sample shows as a run of tag
errors until the stream is realigned by a core reset.

Subcarrier 838
--------------

The 419 pairs 0 to 837 need 838 of the 839 cycles of a repetition. Subcarrier
838 has no partner, and a 420th read-modify-write would not fit. Each lane
accumulates it in a register instead, with the same first, middle and last
rule.

Bank schedule
-------------

The bank is single-ported, so reads and writes alternate. Every lane has a
parity bit that is 0 after reset and toggles every cycle. Reads are issued
only in even cycles (parity 0) and writes only in odd cycles (parity 1), so a
read and a write never meet in one cycle. The wrapper ``sram_512x64`` carries
an assertion of this.

A sample accepted at the link in cycle ``A`` is in the link register in
``A + 1``, in the broadcast register in ``A + 2``, in the lane's multiplier
input register in ``A + 3``, in the partial-product registers in ``A + 4``
and, rounded, in the rotated-product register in ``A + 5``. A pair is
complete in the cycle ``P`` in which its second subcarrier (``2j + 1``) is in
the rotated-product register.

.. list-table:: Accesses of pair ``j``
   :header-rows: 1

   * - Cycle
     - Step
   * - ``R``
     - read of word ``j`` issued, in the first even cycle at or after ``P``
   * - ``R + 1``
     - read data leave the bank and go into the read-data register
   * - ``R + 2``
     - old sum plus both rounded products into the sum register
   * - ``R + 3``
     - write of word ``j`` issued (odd)

Pairs complete at least two cycles apart, so the read of a pair waits at most
one cycle and writes never queue. In a first repetition the read slot is
taken but no read is issued, and the old sum is taken as 0. In a last
repetition no write is issued, and the sum goes to the readout: subcarrier
``2j`` in ``R + 3`` and ``2j + 1`` in ``R + 4`` at the lane's output register.

The tables give lane 0 of a partition, cycle by cycle. ``E`` is the cycle in
which subcarrier 0 of the new repetition is in the rotated-product register.
The input sample is the subcarrier accepted on the ``fe_*`` pins in that
cycle, the product is the subcarrier in the rotated-product register, read
and write give the pair at the bank pins, and the readout is ``corr_sc`` while
``corr_valid`` is 1. ``r`` marks the old repetition, and the other numbers
belong to the new one.

A repetition is 839 cycles, an odd number, so with a continuous input the
pairs of successive repetitions complete alternately in odd and even cycles.
This gives two kinds of repetition edge.

.. list-table:: Middle repetition into middle repetition, E even
   :header-rows: 1

   * - Cycle
     - Parity
     - Input sample
     - Product
     - Read
     - Write
   * - E - 5
     - odd
     - 0
     - 834 (r)
     - -
     - 415
   * - E - 4
     - even
     - 1
     - 835 (r)
     - 417
     - -
   * - E - 3
     - odd
     - 2
     - 836 (r)
     - -
     - 416
   * - E - 2
     - even
     - 3
     - 837 (r)
     - 418
     - -
   * - E - 1
     - odd
     - 4
     - 838 (r)
     - -
     - 417
   * - E
     - even
     - 5
     - 0
     - -
     - -
   * - E + 1
     - odd
     - 6
     - 1
     - -
     - 418
   * - E + 2
     - even
     - 7
     - 2
     - 0
     - -
   * - E + 3
     - odd
     - 8
     - 3
     - -
     - -
   * - E + 4
     - even
     - 9
     - 4
     - 1
     - -
   * - E + 5
     - odd
     - 10
     - 5
     - -
     - 0
   * - E + 6
     - even
     - 11
     - 6
     - 2
     - -
   * - E + 7
     - odd
     - 12
     - 7
     - -
     - 1

At this edge pair 0 of the new repetition completes in an odd cycle and its
read waits one cycle. The new repetition's reads stay one cycle after
completion until the next edge.

.. list-table:: Middle repetition into middle repetition, E odd
   :header-rows: 1

   * - Cycle
     - Parity
     - Input sample
     - Product
     - Read
     - Write
   * - E - 5
     - even
     - 0
     - 834 (r)
     - 416
     - -
   * - E - 4
     - odd
     - 1
     - 835 (r)
     - -
     - 415
   * - E - 3
     - even
     - 2
     - 836 (r)
     - 417
     - -
   * - E - 2
     - odd
     - 3
     - 837 (r)
     - -
     - 416
   * - E - 1
     - even
     - 4
     - 838 (r)
     - 418
     - -
   * - E
     - odd
     - 5
     - 0
     - -
     - 417
   * - E + 1
     - even
     - 6
     - 1
     - 0
     - -
   * - E + 2
     - odd
     - 7
     - 2
     - -
     - 418
   * - E + 3
     - even
     - 8
     - 3
     - 1
     - -
   * - E + 4
     - odd
     - 9
     - 4
     - -
     - 0
   * - E + 5
     - even
     - 10
     - 5
     - 2
     - -
   * - E + 6
     - odd
     - 11
     - 6
     - -
     - 1
   * - E + 7
     - even
     - 12
     - 7
     - 3
     - -

Here the read of pair 0 falls between the writes of pairs 417 and 418 of the
old repetition. This is the edge at which a read placed in the last free
cycle of the old repetition would have met the write of pair 416.

At a window edge the last repetition reads and does not write, and the first
repetition of the next window writes without reading. The readout words of the
last repetition leave the partition at the same time.

.. list-table:: Last repetition into the first repetition of the next window, E odd
   :header-rows: 1

   * - Cycle
     - Parity
     - Input sample
     - Product
     - Read
     - Write
     - Readout
   * - E - 5
     - even
     - 0
     - 834 (r)
     - 416
     - -
     - 828
   * - E - 4
     - odd
     - 1
     - 835 (r)
     - -
     - -
     - 829
   * - E - 3
     - even
     - 2
     - 836 (r)
     - 417
     - -
     - 830
   * - E - 2
     - odd
     - 3
     - 837 (r)
     - -
     - -
     - 831
   * - E - 1
     - even
     - 4
     - 838 (r)
     - 418
     - -
     - 832
   * - E
     - odd
     - 5
     - 0
     - -
     - -
     - 833
   * - E + 1
     - even
     - 6
     - 1
     - -
     - -
     - 834
   * - E + 2
     - odd
     - 7
     - 2
     - -
     - -
     - 835
   * - E + 3
     - even
     - 8
     - 3
     - -
     - -
     - 836
   * - E + 4
     - odd
     - 9
     - 4
     - -
     - 0
     - 837
   * - E + 5
     - even
     - 10
     - 5
     - -
     - -
     - 838
   * - E + 6
     - odd
     - 11
     - 6
     - -
     - 1
     - -

.. list-table:: Last repetition into the first repetition of the next replay, E even
   :header-rows: 1

   * - Cycle
     - Parity
     - Input sample
     - Product
     - Read
     - Write
     - Readout
   * - E - 5
     - odd
     - 0
     - 834 (r)
     - -
     - -
     - 829
   * - E - 4
     - even
     - 1
     - 835 (r)
     - 417
     - -
     - 830
   * - E - 3
     - odd
     - 2
     - 836 (r)
     - -
     - -
     - 831
   * - E - 2
     - even
     - 3
     - 837 (r)
     - 418
     - -
     - 832
   * - E - 1
     - odd
     - 4
     - 838 (r)
     - -
     - -
     - 833
   * - E
     - even
     - 5
     - 0
     - -
     - -
     - 834
   * - E + 1
     - odd
     - 6
     - 1
     - -
     - -
     - 835
   * - E + 2
     - even
     - 7
     - 2
     - -
     - -
     - 836
   * - E + 3
     - odd
     - 8
     - 3
     - -
     - -
     - 837
   * - E + 4
     - even
     - 9
     - 4
     - -
     - -
     - 838
   * - E + 5
     - odd
     - 10
     - 5
     - -
     - 0
     - -

An idle input cycle only inserts a bubble into the pipeline, and the rule
stays the same. After an odd number of idle cycles the pairs behind them
complete in the other parity, and their reads move by one cycle. In the next
table the input is idle for two cycles between subcarriers 100 and 101 of a
middle repetition, and ``E`` is the first idle cycle.

.. list-table:: Two idle input cycles in the middle of pair 50
   :header-rows: 1

   * - Cycle
     - Parity
     - Input sample
     - Product
     - Read
     - Write
   * - E - 1
     - even
     - 100
     - 95
     - 47
     - -
   * - E
     - odd
     - idle
     - 96
     - -
     - 46
   * - E + 1
     - even
     - idle
     - 97
     - 48
     - -
   * - E + 2
     - odd
     - 101
     - 98
     - -
     - 47
   * - E + 3
     - even
     - 102
     - 99
     - 49
     - -
   * - E + 4
     - odd
     - 103
     - 100
     - -
     - 48
   * - E + 5
     - even
     - 104
     - bubble
     - -
     - -
   * - E + 6
     - odd
     - 105
     - bubble
     - -
     - 49
   * - E + 7
     - even
     - 106
     - 101
     - 50
     - -
   * - E + 8
     - odd
     - 107
     - 102
     - -
     - -
   * - E + 9
     - even
     - 108
     - 103
     - 51
     - -
   * - E + 10
     - odd
     - 109
     - 104
     - -
     - 50
   * - E + 11
     - even
     - 110
     - 105
     - 52
     - -
   * - E + 12
     - odd
     - 111
     - 106
     - -
     - 51
   * - E + 13
     - even
     - 112
     - 107
     - 53
     - -

In the next table the input is idle for one cycle after subcarrier 5 of a
middle repetition. ``E`` is odd, and it is also the cycle before the idle
one. Pairs 0 to 2 complete in even cycles and are read at once. From pair 3
on the pairs complete in odd cycles and are read one cycle later.

.. list-table:: One idle input cycle after subcarrier 5
   :header-rows: 1

   * - Cycle
     - Parity
     - Input sample
     - Product
     - Read
     - Write
   * - E
     - odd
     - 5
     - 0
     - -
     - -
   * - E + 1
     - even
     - idle
     - 1
     - 0
     - -
   * - E + 2
     - odd
     - 6
     - 2
     - -
     - -
   * - E + 3
     - even
     - 7
     - 3
     - 1
     - -
   * - E + 4
     - odd
     - 8
     - 4
     - -
     - 0
   * - E + 5
     - even
     - 9
     - 5
     - 2
     - -
   * - E + 6
     - odd
     - 10
     - bubble
     - -
     - 1
   * - E + 7
     - even
     - 11
     - 6
     - -
     - -
   * - E + 8
     - odd
     - 12
     - 7
     - -
     - 2
   * - E + 9
     - even
     - 13
     - 8
     - 3
     - -
   * - E + 10
     - odd
     - 14
     - 9
     - -
     - -
   * - E + 11
     - even
     - 15
     - 10
     - 4
     - -
   * - E + 12
     - odd
     - 16
     - 11
     - -
     - 3


Readout and window marks
------------------------

In the last repetition of a window each lane emits the sums of pair ``j`` in
two consecutive cycles (``R + 3`` and ``R + 4``) and the sum of subcarrier 838
in the first odd cycle at least four cycles after its product, which is the
cycle after the high word of pair 418 when the input is continuous. All lanes
of a partition run the same schedule, so ``branch_readout`` registers one word
per lane into ``corr_data`` with the subcarrier index in ``corr_sc``. A
window's readout is 839 words in subcarrier order. Idle input cycles in the
last repetition give gaps in ``corr_valid``.

The two words of a pair are on ``corr_valid`` in consecutive cycles, the odd
one 10 cycles after the later sample of the pair was accepted when the pair
completes in an even cycle, and 11 cycles when it completes in an odd one. The
word of subcarrier 838 is on ``corr_valid`` 10 or 11 cycles after its own
sample. With a continuous input every word of one readout, subcarrier 838
included, has the same latency from its own sample, and successive windows
alternate when ``W`` is odd. An idle input cycle adds its own length to the
samples behind it and may add one cycle of parity wait. The top's correlation
output register adds one cycle.

Each readout carries two window marks, constant over its 839 words.
``corr_first`` is 1 for window 0 of a replay and ``corr_last`` is 1 for window
``N - 1``. A one-window replay carries both. The engine copies the marks back
onto the profiles of the window (``corr_in_first``, ``corr_in_last``). The top
takes the window kind from the returned marks and uses them to resynchronise
after a reset.

Busy
----

``sts_busy`` rises in the cycle after the first sample of a replay is
accepted and falls in the cycle after the last readout word of the replay's
last window has been on ``corr_*``. The top uses it in the activity rule.
``sts_tag_error`` pulses two cycles after the sample with the wrong tag is
accepted.

Top operation
=============

Profile order and resynchronisation
-----------------------------------

The engine returns, for every window, ``LANES`` profiles in hypothesis order,
each in lag order: hypothesis 0 lags 0 to 838, then hypothesis 1, and so on to
hypothesis ``LANES - 1`` lag 838. The next window follows with hypothesis 0
lag 0. The marks are constant over a window's ``LANES`` profiles.

After a core reset the top is unsynchronised. It drops every profile word until
a word with hypothesis 0, lag 0 and ``corr_in_first`` set, which starts a
synchronised window. The rest of a window that the engine had started to return
when the core was reset is dropped this way, so a window is never assembled
from two replays. A whole first window that the engine returns after the reset
starts a replay (interface reference, Reset behaviour at the ports). Words
dropped while unsynchronised are not counted as errors.

While synchronised the top expects the exact order above, with the marks of
every word equal to those of the window's first word. A word that breaks the
order is dropped and counted in ``PROFILE_ERR``, and the top becomes
unsynchronised. The window and its replay are abandoned, and the replay gives
no further records. Records of zones that completed before the error stay in
the FIFO. A pair of lags is processed with its odd word, so a zone that ends on
the even lag of a pair gives no record when that odd word breaks the order. The
top takes up again at the next window that starts with hypothesis 0, lag 0 and
``corr_in_first`` set. A word that breaks the order is dropped even if it could
itself start a window.

Hypothesis accumulator
----------------------

Each hypothesis has its own bank and uses the lanes' schedule: pairs of lags,
reads in even cycles and writes in odd ones, with lag 838 in a register. A
first window writes without reading, and every later window reads, adds and
writes back. The last window writes back too, so that a bank holds the final
values of its hypothesis when the replay ends. The one exception is the last
hypothesis (``LANES - 1``) in a replay's last window: its final values go
straight on to the compare chain and are never written. A one-window replay
therefore writes the power of hypotheses 0 to ``LANES - 2`` without reading,
and sends the power of hypothesis ``LANES - 1`` on with no bank access.

Compare chain
-------------

While the last hypothesis of a last window returns, the other hypotheses'
profiles are complete and their banks are idle. Each of them takes the last
hypothesis's words as well: it reads the same pair address in the same even
cycle as the last hypothesis's own read, adds nothing and writes nothing. Lag
838 is taken from each accumulator's register. The words that the banks then
hold for one pair (or for lag 838) are compared along the band from west to
east, one register stage per hop:

.. list-table::
   :header-rows: 1

   * - Cycle after the pair's odd word reaches the accumulators
     - Action
   * - 4 to 5 (or 5 to 6 when the pair waits for an even slot)
     - the pair's sum, or the read word of a compare bank, is in the sum
       register
   * - 6
     - every bank copies it into its hold register, which keeps it for two
       cycles although the next access overwrites the read data register
   * - 6 + k
     - the chain register of bank ``k`` (``k`` = 1 to ``LANES - 1``) holds
       the larger of the chain's word from bank ``k - 1`` and its own; bank 3
       compares from a second hold register, one cycle later
   * - ``LANES`` + 6
     - the chain's end gives the even lag to the peak detector
   * - ``LANES`` + 7
     - the odd lag

Lag 838 follows the same stages one cycle later, so it leaves ``LANES + 7``
cycles after its own word. The chain's word is a value and its hypothesis for
each of the two lags. A hop replaces the word only on a strictly greater
value, so the lower hypothesis keeps its place on equal values. The sum
register of a pair is valid in the fifth cycle for either slot parity, so
the chain works at fixed times and the final values leave in lag order for
either parity.

Zones and records
-----------------

A replay's profiles are divided into zones of ``zone_len`` lags (13 to 839),
``zone_count`` of them (1 to 64). Lag ``l`` belongs to zone
``z = l / zone_len`` if ``l < zone_len x zone_count``. Other lags are
ignored. A zone that runs past lag 838 ends at lag 838, and a zone that would
start at or past lag 839 holds no lag and never gives a record. The last lag
of zone ``z`` is therefore::

   last(z) = min((z + 1) * zone_len, 839) - 1

A zone's record holds the largest final value of the last window across the
zone's lags and all hypotheses. Among equal values the lowest hypothesis wins
and then the lowest lag. The compare chain gives, for each lag, the largest
value and its hypothesis, and the peak detector keeps one running maximum for
the zone in progress. The zone's first lag loads it, and a later lag replaces
it when its value is greater, or equal with a lower hypothesis (one compare of
``{value, LANES - 1 - hypothesis}``). Lags arrive in increasing order, so an
equal value from the same hypothesis at a later lag never replaces. At the
zone's last lag the record (zone, lag, hypothesis, peak and replay number) is
written into the record FIFO if the maximum is strictly greater than
``threshold``. No per-zone storage is kept between replays.

Record FIFO
-----------

The record FIFO holds 64 records in words 448 to 511 of the last
hypothesis's bank (bank ``LANES - 1``, the one nearest the east pins), which
the 420 pairs of a profile leave unused. A two-entry output register at the
``det_`` pins drives ``det_*``. The 64 records include the write buffer, the
records in the bank, the refill reads in flight and the two output entries. A
record that finds the FIFO full is dropped and counted in
``records_dropped``.

The bank's port serves, in this order: its own accumulator, the write of a
record from a two-record write buffer, and a read that refills the output
register. The record port takes odd cycles only, in which the accumulator's
own access can only be a registered write, so the profile bus stays out of
the grant. A refill read is issued only while fewer than two records are in
the output entries or in flight. Records are produced only while the last
hypothesis of a last window returns. The bank then reads in even cycles and
writes nothing, so the odd cycles are free for the record port. The drain can
wait for at most one profile (839 cycles), while the bank serves its own
hypothesis in an earlier window. Refill data go from the read data register
straight into the output register when ``LANES`` is 4, and through one
register stage per 1.85 mm of wire (``4 - LANES`` stages) when the bank lies
further from the pins.

With ``det_ready`` held high the FIFO never fills. A zone is at least 13 lags,
so the peak detector completes one zone at most every 13 cycles, except that a
zone which runs past lag 838 with fewer than 13 lags left completes that many
cycles after the zone before it (``ZONE`` 419 x 3, 837 x 2 or 27 x 64, for
example). The write buffer holds two records for that case. The bank takes a
record's data in the cycle after its write is granted, so the buffer's head
stays until then, and a record that arrives meanwhile waits behind it. When
the second record is written two cycles after the first (one or two lags
left, or three when the first record entered the buffer in an even cycle),
the first's refill read waits for that write, so the two are read back four
and six cycles after the first write; otherwise each record is written and
read back as one alone. Either way the buffer is empty well before the next
zone can complete. This holds for one-window replays back to back. 64 records are those of one whole replay (at
most 64 zones), so a MAC that stalls for up to one replay loses nothing as
long as the FIFO was empty when the replay's first zone completed.

A BIST run owns the bank. The BIST request blocks the record port from the
moment it reaches the bank, at least nine cycles before the bank's
``A_BIST_EN`` rises, until a cycle after ``A_BIST_EN`` has fallen. When the
block begins, the records in the bank and in the write buffer are discarded
and counted in ``records_dropped``, and records that complete during the block
are dropped and counted too. Refill reads issued before the block land as
usual, and the output entries are kept, so ``det_valid`` and ``det_*`` hold
until the MAC takes them.

Replay number
-------------

The replay counter is 0 after a core reset and advances by one (modulo 256)
at the end of every replay, when the final value of hypothesis ``LANES - 1``
lag 838 of the replay's last window has passed the peak detector, whether or
not the replay gave records. A replay abandoned after a profile sequence
error never reaches that point and does not advance the counter. Every record
carries the number of the replay it belongs to in ``det_replay``, so the MAC
can tell which beam a detection came from. ``DETECT`` shows the current
number.

Activity and configuration loads
--------------------------------

The configuration reaches the core as a whole and is loaded into shadow
registers only while the datapath is idle. The datapath is idle when all of
these hold:

* no partition is busy and no correlation output is valid,
* every partition has read out as many windows as the others, counted at the
  cycles in which each ``corr_out<b>`` shows subcarrier 838,
* no window is outstanding, where a window is outstanding from the cycle in
  which ``corr_out0`` shows subcarrier 838 of its readout until its last
  profile word (hypothesis ``LANES - 1``, lag 838) reaches the sequence check,
  whether that word is processed or dropped,
* no word is in the profile pin register, and 20 cycles have passed since the
  last profile word taken in order (dropped words do not count), which covers
  a word's way from the sequence check to the record FIFO and the replay
  counter.

Idle therefore includes windows still inside the engine. A configuration
written during a replay takes effect after that replay and all its profiles
have been processed. Under traffic that never pauses between replays there is
no idle point, so the payload pauses between replays when the configuration
changes.

Records waiting in the FIFO do not count as activity. The outstanding count
is 4 bits wide and saturates, so the engine may hold at most 15 windows at a
time. The windows that each partition has read out beyond the slowest one are
counted in 4 bits too, so no partition may run more than 15 windows ahead of
another. A window of a replay abandoned after a profile sequence error still ends
the count with its last word, although its words are dropped. An engine that
loses a window's last word leaves the count above zero, and the datapath then
stays busy until a core reset. After a core reset the count starts at zero, so
the last word of a window that the engine held across the reset can end the
count of a newer window early. The configuration is therefore changed after a
core reset only once the engine is known to be empty.

Busy and idle are registered, so a load can still take effect on the clock
edge that accepts the first sample of a new replay or on either of the two
edges after it. That replay then runs entirely on the new configuration,
because the partition uses ``W`` and ``N`` only at the end of a repetition and
reads the phase steps from subcarrier 4 of a repetition on. The partition
registers the configuration at its pins, so the window marks taken with the
first three samples may follow the old ``N``, but the marks of a first
repetition are never read out.

Partition port registers
------------------------

One register of the top used to drive each configuration and BIST command bit
into all four partitions, across 3.6 mm of the band. Each partition now has
its own registers for them (``branch_port_register``), placed in the band
beside its correlation outputs, 220 to 300 um below its south pins:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Loaded from
   * - ``cfg_window_reps``, ``cfg_windows``, ``cfg_step``
     - 5 + 6 + 16 x ``LANES``
     - the APB holding register, on the configuration shadow's load
   * - ``cfg_loaded``
     - 1
     - the shadow's loaded flag, held low during a pending BIST run
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``,
       ``bist_data``, ``bist_clear``
     - 15
     - the BIST controller's next command

The partitions' configuration fields have no other reader, so the shadow no
longer holds them. The four registers of a field load on the same edge from
the same data, with the same reset value, as the single register did, and the
BIST command copies take the next value that the controller's own command
register takes. Every partition therefore sees exactly what it saw before, in
the same cycle. No cycle is added, and the model and the ports are unchanged.
The long wire moves to the registers' inputs. The configuration's comes from
the APB holding register, a crossing bounded to one core period, which has no
reset, so an APB reset can't change it under a load. The BIST command's comes
from the controller's state, element and index registers through a few gates.
A copy's output travels only its 220 to 300 um to its partition's pins, so the
same path also fits the 5 ns from the top's shift edge to ``u_branch3``'s in
``capture``. Synthesis keeps every register of the RTL by name, so the copies
are not merged, and the floorplan check counts them in their regions.

Memory BIST
===========

``mbist_controller`` runs March C- on the core clock over all 512 addresses of
all 20 banks in parallel, with data backgrounds all 0 and all 1::

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

It broadcasts a narrow command (enable, access, 9-bit address and one data
bit) to the partitions and its own four banks. Every bank gets its command
through two register stages, the second beside the bank. A partition's banks
take the command from that partition's copy of the controller's command
register, which changes in the same cycle as the controller's own (Partition
port registers). The expected value
of a read, 64 copies of the data bit, travels with the command. The read-data
register beside the SRAM pins is the compare register, and a mismatch sets
the bank's sticky fail bit. Only the fail bits return. The SRAM forbids any
access in the cycle before and after ``A_BIST_EN`` changes. The datapath is
idle on the functional side of each change, and the controller issues no
access for two cycles after ``A_BIST_EN`` rises and for twelve cycles before
it falls. The twelve cycles also let the last compare land before the
controller samples the fail bits.

A run is started from the JTAG MBIST register. The request holds a partition's
``fe*_ready`` low while that partition is not busy and not behind, so a replay
in progress finishes and no new one starts. A partition is behind while
another has read out more windows than it, or as many and is busy with the
next. ``datapath_activity`` counts each partition's windows from the cycles in
which ``corr_out<b>`` shows subcarrier 838, less those of the slowest, and a
busy partition counts one more. The count and the top's copy of busy change on
the same edge when a readout ends, so the comparison never flickers. A
partition that is behind is not held, because the engine returns a window only
once all four partitions have read it out, and a held partition that falls
behind is released until it has caught up. After nine cycles,
which let a sample accepted just before ``fe*_ready`` fell show up as
activity, the controller waits for the datapath to be idle, which includes
every partition having read out the same windows. With an idle datapath a run takes 5,147 core cycles
(40.4 us) from request to done. A front end that starts its next replay before
``fe*_ready`` has fallen keeps its partition busy, so with replays back to back
the run starts only once the front ends pause. Clearing ``start`` before the
run begins withdraws the request. Bank ``4b + h`` is lane ``h`` of branch ``b``
and bank ``16 + h`` is the top's hypothesis bank ``h``.

The TAP reads the run's status (running, done, fail and the 20 bank fail
bits) as one word. The controller takes the word from its own registers in one
core cycle and hands it to the TAP by a toggle handshake: the request toggle
crosses into ``test_clk`` and the acknowledge toggle back, each through a
two-stage synchronizer, and the word is held from the request until the
acknowledge returns. The TAP takes the word only on the synchronized request,
so a capture never mixes bits from before and after the end of a run. The
handshake runs continuously, so either side recovers from its own reset
within one exchange. A change in the core reaches the TAP within two
exchanges, at most eight ``test_clk`` cycles and four core cycles.

Bank ``16 + LANES - 1`` also holds the record FIFO, whose port does not wait
for an idle datapath. The BIST request therefore reaches that bank through the
same two register stages as the enable and blocks its record port, with the
enable's last cycle added, so that the port stays off from nine cycles before
``A_BIST_EN`` rises to at least one cycle after it falls. The records in the
bank are discarded when the block begins (Record FIFO).

Clock gating
============

Register groups that load in only part of the cycles take their clock through
a clock gate (``clock_gate``, the kit's latch-based integrated gate). A gate
opens in exactly the cycles in which its group loaded before release 1.4, and
the RTL writes the group on the gated clock with no enable of its own. Every
enable is a register output or a function of a few, because the gate clocks
ahead of its registers and so leaves its enable less than a full cycle. No
enable holds a reset that asserts asynchronously to the gate's clock where the
group's contents outlive the reset. Groups that load in nearly every cycle of
a sustained replay are not gated: the lanes' multiplier, product and rotation
stages, the input buffer's link and broadcast registers, the bank address, the
power combiner, the profile input and the downlink feedthrough.

Every gate takes ``scan_en`` as its test enable. In ``shift`` every gate is
open, so every scan register is clocked on each shift edge of its group. In
``capture``, ``bist`` and ``func`` the functional enable alone opens the gate.
A gate and its registers always lie in one scan group and on one clock. The
only enables that cross groups are the partitions' ``corr_valid`` into the
top's correlation outputs, which the top's capture event, the first, takes in
their shifted state (Capture). Asynchronous resets act on the gated registers
whatever the gate does.

.. list-table:: Gated groups of the partition
   :header-rows: 1

   * - Gate
     - Registers
     - Opens when
   * - ``u_term_gate`` (lane)
     - ``term_c``, ``term_dmc``, ``term_cpd``
     - the broadcast sample is valid with subcarrier 0
   * - ``u_pair_low_gate`` (lane)
     - ``pair_low``
     - ``rot_valid`` with an even subcarrier
   * - ``u_pair_gate`` (lane)
     - ``pair_data``, ``pair_index`` and the pair's marks
     - ``rot_valid`` with an odd subcarrier
   * - ``u_slot_gate`` (lane)
     - ``slot_data``, ``slot_index`` and the slot's marks
     - ``issued_d1``
   * - ``u_sum_gate`` (lane)
     - ``sum``
     - ``slot_valid``
   * - ``u_capture_gate`` (lane)
     - ``read_data``
     - a functional or BIST read two cycles earlier
   * - ``u_last_gate`` (lane)
     - ``last_i``, ``last_q`` and their marks
     - ``rot_valid`` with subcarrier 838
   * - ``u_word_gate`` (lane)
     - ``word_data``, ``word_sc`` and the word's marks
     - the next ``word_valid`` is 1
   * - ``u_bist_gate`` (lane)
     - ``bist_addr_q``, ``bist_data_q``
     - the partition's ``bist_en_q``
   * - ``u_word_gate`` (readout)
     - ``corr_data``, ``corr_sc``, ``corr_first``, ``corr_last``
     - lane 0's ``word_valid``
   * - ``u_phase_gate`` (phasor generator)
     - ``phase``, ``phase_hyp``, ``phase_value``
     - ``running``
   * - ``u_value_gate`` (phasor generator)
     - ``value_hyp``, ``quadrant``, ``value_cosine``, ``value_sine``
     - ``index_valid``
   * - ``g_terms[h].u_gate`` (phasor generator)
     - the terms of hypothesis ``h``
     - ``value_valid`` for hypothesis ``h``

.. list-table:: Gated groups of the top
   :header-rows: 1

   * - Instance
     - Registers
     - Opens when
   * - ``hypothesis_accumulator`` (each)
     - ``even_power``
     - an even-lag word of its hypothesis
   * -
     - ``wait_*``
     - an odd-lag word, which completes a pair
   * -
     - ``a_*``, ``b_*``, ``c_*``
     - ``slot_load``, ``a_valid``, ``b_valid``
   * -
     - ``read_data``
     - a read of the bank on the edge before (functional or BIST)
   * -
     - ``sum``, ``sum_addr``
     - ``c_valid``
   * -
     - ``hold``, ``hold_addr``
     - a pair or lag 838 at the hold stage of the compare chain
   * -
     - ``single_value``
     - the bank's own word of lag 838
   * -
     - ``chain_out`` (bank ``k`` = 1 to ``LANES - 1``)
     - ``k`` cycles after ``hold``
   * -
     - ``hold_late``, ``out_*``, ``odd_entry`` (bank ``LANES - 1``)
     - one cycle after ``hold``, and the next ``out_valid``
   * - ``branch_port_register`` (each)
     - ``cfg_window_reps``, ``cfg_windows``, ``cfg_step``
     - the configuration load
   * - ``config_shadow``
     - ``cfg_shift``, ``cfg_zone_len``, ``cfg_zone_count``, ``cfg_threshold``
     - the configuration load
   * - ``correlation_output`` (each)
     - ``out_sc``, ``out_data``, ``out_first``, ``out_last``
     - the partition's ``corr_valid``
   * - ``status_counters``
     - ``tag_errors``, ``records_dropped``, ``profile_errors``
     - any tag error, lost record or profile error
   * -
     - ``status_data``
     - the capture of the status transfer
   * - ``peak_detector``
     - ``word_*``, ``step_*``, ``current_*``, ``record_zone``
     - ``in_valid``, ``word_valid``, ``step_valid``
   * - ``record_fifo``
     - ``entry`` (the write buffer)
     - the peak detector's end of a zone, or the cycle in which the bank
       takes the head
   * -
     - ``spare``
     - a refill word arriving
   * - ``mbist_controller``
     - ``tap_status``, ``tap_status_req``
     - the TAP's acknowledge toggle returned
   * - ``apb_registers``
     - ``access_*``, ``read_data``
     - the setup phase of an access
   * -
     - configuration registers
     - a committed write
   * -
     - ``cfg_data``
     - the start of a configuration transfer
   * -
     - ``snapshot``
     - the synchronized status acknowledge, or the core in reset

The configuration load's gates open on the synchronized request, the missing
acknowledge, the idle datapath and the APB side out of reset. The APB reset
reaches the core only as a level through a two-stage synchronizer, never as
an asynchronous reset, so a load cycle is decided on one clock edge for every
register that it loads, and the gates' enable is the load itself. The APB groups are gated after ``u_clock_apb``, so in test mode their
gates take ``shift_clk_top`` like the core's. The TAP is not gated.

Some groups hold where the ungated registers reloaded, in cycles in which
nothing reads them. The lane's ``sum`` is read only in the cycle after a slot,
by the bank write or the readout's high word, and loads only with a slot. The
BIST address and data copies beside each bank load on the edges at which the
bank's ``A_BIST_EN`` register loads a 1, so they are current in every cycle in
which the bank takes its BIST port, and keep their last value while
``A_BIST_EN`` is 0. The accumulator's ``read_data`` loads only after a read of
its bank, whose output changes only on a read. Each hop of the compare chain
loads once per chain word and keeps its result while the next hop and the
output registers read it, since chain words are at least two cycles apart. In
a capture from a scanned-in state these registers hold rather than reload,
which the patterns are generated for.

Scan
====

Groups and shift phases
-----------------------

Scan is full scan with placement-ordered, balanced chains. There are five
stagger groups: the top and each partition. Each group shifts on its own
phase of the divided ``test_clk``, so that no two groups switch within 5 ns
of each other and the tester supply sees one group's peak current at a time.

.. list-table::
   :header-rows: 1

   * - Group
     - Shift clock
     - Edge in the 40 ns period
   * - top
     - ``shift_clk_top``
     - 0 ns
   * - ``u_branch3``
     - ``shift_clk_b3``
     - 5 ns
   * - ``u_branch2``
     - ``shift_clk_b2``
     - 10 ns
   * - ``u_branch1``
     - ``shift_clk_b1``
     - 15 ns
   * - ``u_branch0``
     - ``shift_clk_b0``
     - 20 ns

Chains
------

Sixteen chains (``scan_in[15:0]`` to ``scan_out[15:0]``) each pass through all
five groups in the order ``u_branch0``, ``u_branch1``, ``u_branch2``,
``u_branch3``, top. Within a group the segments are ordered by placement and
balanced. In the RTL the partitions' ports are chained in that order and the
top's ``scan_out`` is the last partition's. Scan insertion adds the top's own
segment after it.

Hand-over margin
----------------

Every hand-over between groups goes from a later edge to an earlier one. The
capturing group has already clocked when the launching group changes its
output, so a hand-over has 5 ns of hold margin by design and 35 ns for setup
(the capturing edge 40 ns after the previous one, less the 5 ns stagger). No
lockup latch is needed. The constraints time the five phases as separate
generated clocks, because one shared shift clock would hide exactly this
margin. These are the only chains that cross between groups, and they must
still hold at the fast corner with 5 ns of skew.

Capture
-------

In capture the five groups clock in the same 40 ns period at their own
phases, top first. A partition's register fed by the top therefore takes the
top's new state, not the state that was shifted in. Capture is defined as five
ordered clock events, one per group, in the order top, ``u_branch3``,
``u_branch2``, ``u_branch1``, ``u_branch0``. Each event clocks one group, and
that group's registers capture values computed from the state left by the
events before it. The scan description states this order, and the patterns
are generated for it.

The timing follows the same order. A path from the top to a partition is
timed from the top's edge to the partition's edge in the same period (5 to
20 ns). A path from a partition to the top is timed to the top's next edge
(35 to 20 ns), with the hold margin of a hand-over.

Test phase port
---------------

The tester sees only ``test_clk``, not the phase of the divided clocks.
``test_phase`` is registered on ``test_clk`` and is 1 in the ``test_clk`` cycle
that ends with the top's shift edge. From it the tester places every group's
edge: the top at the rising edge where ``test_phase`` falls, then 5, 10, 15 and
20 ns later. The scan description counts the tester cycle from the ``test_clk``
rising edge at which ``test_phase`` rises, so the group edges fall 10 ns (top),
15, 20, 25 and 30 ns (``u_branch0``) into it.

Tester protocol
---------------

In ``shift`` and ``capture`` the tester drives every input and strobes every
output once in each 40 ns cycle (Mestre-PRACH port reference, section Scan).
Each input changes 5 ns after the edge of the group that takes it, and each
output is strobed 5 ns before the next edge of the group that launches it. The
edges are the groups' own at the ``test_clk`` pin, and the tester places them
within 0.5 ns. A group's clock reaches the top's registers, or its partition's
clock pin, 1.0 to 3.0 ns after its edge (the shift clock generator, the clock
multiplexer beside the clock pin and the top's tree), and a partition's
registers clock at most 1.5 ns after its pin. An input therefore changes after
its group has clocked, and an output is strobed while it still holds the value
that the group's last edge launched.

The constraints state the protocol itself, at every corner:

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Input delay (ns)
     - Output delay (ns)
   * - Branch links at the top (``fe<b>_*``)
     - the group's edge at the ``test_clk`` pin (a virtual clock
       ``shift_clk_b<b>_tester`` with its waveform)
     - 4.5 to 5.5
     - 4.5 to 5.5
   * - Other ports of the top, ``scan_in`` and ``scan_out``
     - mean arrival of ``shift_clk_top`` at the top's registers
     - 1.5 to 4.5
     - 5.5 to 8.5
   * - Branch link at the partition (``fe_*``)
     - mean arrival of the partition's clock at its registers
     - 0 to 5.0
     - 5.5 to 10.5
   * - ``scan_en`` at the top, ``capture``
     - ``u_branch0``'s edge at the ``test_clk`` pin (a virtual clock
       ``shift_clk_b0_scan_en`` with its waveform)
     - 4.5 to 5.5, widened to the top group's bounds (below)
     -
   * - ``scan_en`` at the partition, ``capture``
     - mean arrival of the partition's clock at its registers
     - 0 to 22.0
     -

The top's branch links are timed from the group's edge, so the top's tree to
the partition and the partition's view count exactly. The top group's ports and
the partition's link take the bounds of the protocol over the arrival range
above (the change 4.5 ns after the edge lies 1.5 ns or more after an arrival of
at most 3.0 ns). The partition's bounds also cover its own insertion of up to
1.5 ns and the top's port buffer of up to 0.5 ns. Where a corner's arrival at the top's registers falls outside
that range, the top's constraints take the protocol's own figure for that
corner instead. The sign-off configurations hold the same figures as the port
budgets of the test modes, with the protocol as their reason, and the flat
timing of both levels times the links through the partitions' netlists against
the groups' edges.

``scan_en`` falls between the last shift edge and the capture edges and rises
again after them, each time 5 ns after ``u_branch0``'s edge, where no group
clocks. ``shift`` holds it at 1 by case analysis. ``capture`` times it as an
input of ``u_branch0``'s group, in both directions: every scan register's
scan enable and every clock gate's test enable takes it with hold against its
group's edge before the change and setup against the group's next edge. The
top's own registers see it 15 ns before their next edge, and the partitions
20 to 35 ns before theirs. With the enable free, ``capture`` also times the
scan paths at the capture clocks, the same paths and clocks as ``shift``. At
the partition the change lies 4.5 to 20.5 ns after its group's edge in its
four places (``u_branch0`` to ``u_branch3``), so 0 to 19.5 ns after its
registers' arrival, with the bounds taken as for the link, and the top's tree
to the partition's pin adds up to 2.5 ns to the latest change. The top's
sign-off times the partitions by views written from the function constraints,
which carry no scan enable check, so it times the enable at the top's own
registers only. The flat timing (``check-flat-timing``, ``capture`` at slow
and fast) times it from the top's pin through the top's tree into every
partition's registers, and prints the worst setup and hold of the enable at
each group.

The top's enable is launched by its own virtual clock, not by the branch links'
``shift_clk_b0_tester``, because sign-off counts each clock's port budgets from
the registers that its ports reach, and the enable reaches the top's. Counted so,
the protocol's change lies 1.1 to 2.1 ns after the top's registers at slow and
later at the faster corners, so no one budget holds at every corner. The enable
therefore takes the top group's bounds, 1.5 to 4.5 ns after its registers'
mean arrival (``shift_clk_top``), or the protocol's own figure where that is
wider: at slow it changes 4.5 to 7.9 ns after ``u_branch0``'s edge. Both
bounds only make the checks harder, since the earliest change comes closer to
the edge before it and the latest closer to the next.

Earlier layouts stated every test-mode input with 0 ns of minimum delay
against the arrival, a change at the clock edge that the protocol never makes.
Against a partition's clock pin that asked for the partition's own hold behind
the pin, and the top paid for it in delay cells on the branch links (648 cells,
1.17% of its cell area) that the function's 3.1 ns link budget could not
afford.

A single window for every input and strobe, clear of all five group edges,
was tried first with a virtual tester clock. Against the mean clock arrival of
the registers that each port reaches, that window read as -3.5 to 6.5 ns in and
3.5 to 13.5 ns out, outside the test-mode budgets that the sign-off
configuration held then (0 to 10 ns), so each group's ports are stated against
that group (run record of the top's closure).

Floorplan
=========

Outline
-------

The die is a rectangle twice as wide as it is tall. A partition is 880 um wide,
set by its SRAM width and the column beside it, and 1,480 um tall. The die is
sized so that the top's own standard cells, with scan flops, fill 63% of the
rows that may hold cells: the band along the south edge and the two ends of
the SRAM row. Rows beside the partitions (channels and side columns) and in
the SRAM row's gaps are removed, because those areas carry the partitions'
wires and supply straps. The top's synthesis with the record FIFO and zone search in the banks
(494,569 um2 of cells, about 581,500 um2 once the flops take scan) gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 3,904 x 1,952 um (7.62 mm2)
   * - row utilization at the floorplan
     - 65.7% of the band and the SRAM row's ends (62.4% before the port
       buffer strip and the partition port registers)
   * - band below the SRAM row
     - 230.6 um of rows (11.34 to 241.92 um)
   * - port buffer strip
     - two rows along the north edge (7.56 um), 1.76 um above the partitions
   * - side columns
     - 118 um wide, no cells
   * - channels
     - 39.68 um, no cells

The statement of work's estimate of 6.8 mm2 as placed corresponds to about
3,690 x 1,845 um. The die is larger because the SRAMs (784.48 um wide) set the
partition pitch and the band must hold the top's cells below them.

Partitions
----------

The four partitions stand in a row below the port buffer strip along the
north edge, ``u_branch0`` in the west to ``u_branch3`` in the east, all in the
same orientation. Their pitch is 919.68 um, a whole number of 0.48 um sites, so
every channel is 39.68 um wide, within the 40 um limit, and holds no cells.
Four partitions and three channels take 3,639 um, and the row is centred in
the die. Each branch link enters from north pins straight above its
partition.

Port buffer strip
-----------------

Every port that switches has a buffer of the top's own, and a partition's pin
is not one. The branch links' 172 ports (``fe<b>_*``) would otherwise run
straight from the die's pins onto the partitions' pins. Two rows of cells
(7.56 um) run along the core's north edge, 1.76 um above the partitions. Each
``fe<b>_*`` port has its buffer in the strip straight above its pin on the
partition, so the link stays a vertical wire of about 20 um. The strip also
holds the delay cells that repair hold on the links, because with no cell of
the top in front of them the links into ``u_branch0`` missed hold at the fast
corner by up to 0.1 ns. A soft placement blockage keeps the band's logic out
of the strip during global placement.

The northmost VDD TopMetal2 strap lies over the strip, and TopMetal1 stubs on
the 102 um strap pitch join it to the strip's rails. No VSS TopMetal2 strap
crosses the strip, so its VSS rails are fed along Metal1 from the TopMetal1
straps of the channels and side margins, 920 um apart. The strip holds only a
few hundred cells, and its drop is part of the top's IR analysis.

The strip moves the partitions 11.34 um south. The SRAM row has no pins on its
north edge and the partitions' south pins lie over the gaps, so the row now
stands 5.22 um under the partitions (at least 2 um, rounded to rows) instead of
12.78 um, and the band below it keeps
all its rows. The SRAM row's ends lose 15,300 um2 of rows.

Inside a partition the four SRAMs (784.48 x 191.34 um each, pins on a long
edge) are stacked as two facing pairs on the west side, lanes 0 to 3 from north
to south. In each pair the upper bank keeps its pins on its south edge and the
lower one is mirrored, so both pin rows face the channel between them that
holds the pair's two lanes. Each lane's read-data register and BIST compare sit
at its SRAM's pins. The input buffer lies in a 50 um band along the north edge.
The phasor generator takes the east end of the upper channel, because from the
north band its terms would have to pass the top bank in the column. The
remaining column on the east side, about 75 um wide once the SRAMs' 6 um
keep-outs are taken from the 95.5 um (880 - 784.48 um), carries the sample and
tags down to the lanes and the readout words back south. Only narrow buses use
it: the BIST command goes to the lanes and only fail bits come back. The
readout and the south pins sit at the south-east corner.

Top band
--------

The top's own logic fills a band along the south edge, below the
partitions. Its height is the die height less the partitions' 1,480 um and
the port buffer strip, and so follows from the top's synthesized area. Its four
SRAMs stand in one row on the band's north side, 5.22 um below the partitions,
in orientation R0 so that their pins face south toward the logic. The SRAMs
block Metal1 to Metal4 and nothing can cross them north to south, so the row
is broken by gaps. The SRAMs are placed at the partition pitch, so each gap is
135.2 um wide (919.68 - 784.48 um). Each gap is centred under the middle of a
partition's south pins, and bank ``h`` stands west of the gap under partition
``h``.

The rest of the band is the spine:

* the correlation output registers below each gap, next to the pins (the
  gaps themselves hold no cells),
* the profile input and ``power_combiner`` near the middle of the south edge,
  with the clock multiplexers beside ``clk_core``, and the core reset's
  synchronizer, its test bypass and the buffer of the four partitions'
  ``rst_n`` beside ``rst_core_n``, so that the reset reaches each partition
  over at most half the band (a partition's ``rst_n`` needs it 3.2 ns ahead
  of its clock pin),
* each ``hypothesis_accumulator`` below its SRAM's pins,
* ``peak_detector`` and the record FIFO toward the east pins,
* each partition's port registers beside its correlation output registers,
* APB registers and TAP in a region at the west end below the feedthrough,
  beside their pins, with a 30 um column along the edge left to the port
  buffers, the BIST controller and the
  configuration shadow at mid-band, half the way to either end of the load
  and command nets that they drive into the four partitions' port registers,
  and the shift clock generator beside the clock multiplexers,
* the three feedthrough stages at the west edge, at mid-die and at the east
  edge.

Pins
----

.. list-table:: Top pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - north
     - ``fe0_*`` to ``fe3_*``, each group above its partition, each pin
       straight above its buffer in the port buffer strip
     - 4 x 43
   * - south
     - ``corr_out0_*`` to ``corr_out3_*`` below each gap, ``corr_in_*``,
       ``clk_core`` and ``rst_core_n`` in the middle
     - 4 x 141 + 143 + 2
   * - west
     - ``dl_in_*``, ``apb_*``, ``jtag_*``, ``test_*``, ``scan_*``
     - 129 + 83 + 41
   * - east
     - ``dl_out_*``, ``det_*``
     - 129 + 60

A partition has its ``fe_*`` link (43 pins) on its north edge and its other
274 pins on its south edge, in the 110 um at the south-east corner over the
top's gap, on every Metal2 and Metal4 track there. Its side edges have no
pins.

Spare cells
===========

Release 1.3 changes the function in the metal and via layers only, so the
layouts that it starts from must already carry spare cells that such a change
can wire up. Both levels carry them. A typical change adds a small state machine or a register with its decode:
two to four flip-flops, a handful of gates, and a buffer where a wire runs
long. The spares therefore come in clusters, each of which holds one such
change, spread over the standard-cell area so that a cluster is near every
register.

Cluster
-------

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Cell
     - Partition
     - Top
     - Use
   * - ``sg13g2_inv_1``
     - 2
     - 2
     - inversion, a state bit's complement
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 2 each
     - decode and next-state terms
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``
     - 1 each
     - 1 each
     - AND-OR-invert terms, a load enable
   * - ``sg13g2_mux2_1``
     - 1
     - 1
     - hold or load of a register
   * - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 1 each
     - 1 each
     - a longer wire, or delay on a hop that misses hold
   * - ``sg13g2_tiehi``
     - 1
     - 1
     - a constant 1 for a new input
   * - ``sg13g2_tielo``
     - 5
     - 6
     - hold the cluster's inputs low, and a constant 0
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 2
     - registers in scanned logic
   * - ``sg13g2_sdfrbpq_2``
     - 1
     - 1
     - a register with a heavier load
   * - ``sg13g2_dfrbpq_1``, ``sg13g2_dfrbpq_2``
     - none
     - 1 each
     - registers in the TAP and the shift clock generator, which are not
       scanned
   * - total
     - 20 cells, 346.6 um2
     - 23 cells, 453.6 um2
     -

The flip-flops are the kinds that each level's netlist uses. Every input of a
spare is held low by a tie cell of its own cluster, with at most 8 pins on a
tie net, the library's fanout limit that sign-off judges on every net. Gates
and flip-flops are on separate tie nets. A flip-flop's ``CLK``, ``D``,
``SCD``, ``SCE`` and ``RESET_B`` are all low, so it is held in reset and its
output is a known 0 in the four-state check after reset. Every output is open.
Spare cells are named ``spare_<cluster>_<cell>_<n>``, their tie cells
``spare_<cluster>_tie_<n>``.

Placement
---------

Each level's core is divided into a grid of tiles of about 250 um, and every
tile that holds a register gets one cluster. The cluster is placed on the free
row nearest the centroid of that tile's registers. Rows under a macro's halo
or a placement blockage are not free. A cluster that falls inside a placement
region joins the region's group, so that the legalizer keeps it there. The
grid and the free rows are found from the placed database, so they follow the
floorplan.

Every register must lie within 300 um (x plus y) of the centre of a cluster.
The grid's pitch sets the cost. On the placed partition a 200 um grid gave
21 clusters, about 2% of its cell area, and the 250 um grid gives 17, within
the 1 to 2% aimed at. The spare area counts as cell area for utilization
but not in the hold-buffer budget (Hold buffers).

.. list-table:: Spare cells at each level, release 1.2's layouts (run record Spare cells)
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Cells
     - Area
     - Share of the other cells' area, final
     - Farthest register
   * - partition
     - 3 x 6 tiles
     - 17
     - 340
     - 5,891 um2
     - 1.51%
     - 299.5 um
   * - top
     - 16 x 8 tiles
     - 18
     - 414
     - 8,165 um2
     - 1.20% (placement)
     - 252.6 um

Flow
----

The ``spares`` stage follows ``place`` at both levels. It adds the clusters
after the scan chains are stitched and before the clock tree is built, and
legalizes them with the rest of the placement. The spares are then FIRM, so
that no later step moves them. The gates, their tie cells and the gates' tie
nets are ``dont_touch``, so that no repair resizes, buffers or removes them.
The flip-flops are not, because a ``dont_touch`` flip-flop stops the tree
builder. The stage fails when a register lies farther than 300 um from every
cluster. It lists the spares by name and cell, and the ``final`` stage fails
unless every listed spare is still there with the same cell, its inputs on
the cluster's tie cells and its outputs open.

The hold-buffer check (``check-holdarea``) reports the spares on a line of
their own, and leaves them out of both the hold cells and the cell area. It
fails when a level has no spares, and when a cell is named as a spare and as
a hold cell, or when a hold cell has only tied inputs and no load.

Using a spare
-------------

A change in metal disconnects a spare's inputs from its tie net and wires
them to the new logic. A tie net that is left with no load may stay.

A spare flip-flop that is used takes its clock as a new sink on the nearest
leaf net of the clock tree of its clock, that is the output net of a tree
buffer that drives register clock pins. The leaf must have fewer than 8 sinks,
so that the fanout limit still holds; otherwise the next nearest leaf is used.
``RESET_B`` goes to the reset net of the registers that it works with.

The spare flip-flops are in no scan chain. A used scan flip-flop joins a chain
of its own group in metal: the chain is cut between a register and its
successor next to the spare, the register's ``Q`` is wired to the spare's
``SCD``, the spare's ``Q`` to the successor's ``SCD``, and ``SCE`` to the
``scan_en`` net of its neighbours. Each used spare joins a different chain
among the shortest ones, so that the chains stay balanced within one flop.
Hold on the new hops is repaired with the cluster's buffers, because a change
in metal cannot add cells. A used plain flip-flop at the top serves only the
TAP or the shift clock generator and stays out of the chains, as they do. The
scan description and the shift simulation are made again from the changed
netlist.

Power grid
==========

Layers
------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid
   * - partition
     - Metal1 to Metal5
     - Metal1 rails joined directly to TopMetal1 stripes (4 um wide, 50 um
       pitch), which are the supply pins. Metal5 stripes (2 um wide, 16 um
       pitch) over each SRAM join its Metal4 supply pins to TopMetal1.
   * - top
     - Metal1 to TopMetal1
     - Metal1 rails. Vertical TopMetal1 pairs (10 um wide, 10 um apart)
       outside the partitions on a ninth of the partition pitch (about
       102 um), placed so that one pair runs up the middle of each channel
       and each side margin. Horizontal TopMetal2
       lines (15 um wide, 10 um apart, 50 um pitch) across the whole die,
       partitions included. Metal5 stripes over each SRAM as in the
       partition.

The top's TopMetal2 straps cross the partitions' TopMetal1 pins and connect to
them. TopMetal2 runs east-west, so a strap lies either over the band or over
the partitions and can't carry current between them. The TopMetal1 pairs in
the three channels and the two side margins run from the south edge to the
north edge for that, so every TopMetal2 strap is fed from both rows of taps.
Metal5 runs east-west like the Metal1 rails and never crosses them, so the
band's rails are fed by TopMetal1 directly, within 51 um of a strap. Each
strap's via stacks down to the rails block Metal2 to Metal5 under it, so the
band has no more straps than the partitions need (run record of the top's
route).

The block is fed from the chip's core ring at ten TopMetal2 taps per rail,
five on the northmost and five on the southmost TopMetal2 strap of the rail,
at 1/10, 3/10, 5/10, 7/10 and 9/10 of the die width. These ten points per rail
are the only sources of the top's IR analysis. A partition's own IR analysis
takes as sources the points where the top's TopMetal2 straps cross its
TopMetal1 pins, not the whole pins, so the drop along its TopMetal1 falls in
its share.

TopMetal2 lines wider than 5 um that run side by side for more than 50 um are
kept at least 5 um apart (the kit's TM2.bR), in straps, rings and taps alike.
The TopMetal2 lines are 15 um wide and 10 um apart, so they keep twice the
spacing, and they fill 60% of the layer, under its 70% density limit. The
spacing is measured on the final layout.

IR limit and its split
----------------------

Static drop must stay under 2% per rail at 1.25 times the peak workload's
power. Drop is linear in current, so that is 1.6% at the workload's own power,
which is the specification's limit at each level. The drops of the two levels
add, so the 1.6% is shared:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Path
   * - partition
     - 0.6%
     - from the TopMetal2 crossings through its TopMetal1 to its Metal1 rails,
       and through Metal5 to its SRAMs
   * - top
     - 1.0%
     - from the taps along TopMetal2 and the channel TopMetal1 straps to the
       crossings over the partitions, and to the band's own cells

The top takes the larger share because its path is longer and carries the
whole block's current: TopMetal2 runs up to half a tap pitch, and the channel
straps run the full height of the die. A partition's current only travels from
the nearest crossing, and its crossings lie every 50 um along each of its
TopMetal1 stripes, so its share is smaller. A partition fed from one end
would drop about 0.8% along its TopMetal1 alone, which is why the sources sit
at the crossings.

Each level's IR run in sign-off holds it to the specification's 1.6%. A
flat script of the project adds the two levels' drops against 1.6% and holds
each level to its share, in function with the workload's activity, and a
second run checks shift mode at the activity of a staggered random-pattern
shift.

The SRAMs' power comes from the kit's Liberty and their grid from the LEF
abstract, so the drop inside an SRAM is not modelled and every IR figure that
includes SRAM current is an estimate.

Power at the workload
=====================

Measure
-------

The block's power is that of the testbench's ``+test=workload +seed=1`` over
its steady part, from the figure ``steady_start_ns`` to ``steady_end_ns``, in
which every lane accumulates, the profiles return and the downlink
feedthrough moves a word in every cycle. Sign-off simulates the final netlist
through the run, takes every pin's activity in that window, and computes the
power at the typical corner (1.20 V, 25 C) and the 7.84 ns period on the
layout's extracted parasitics. The partition is measured as ``u_branch0`` in
the top's bench, and the top's figure adds its four copies to its own.

Release 1.3 draws 294.57 mW by this measure: 55.26 mW a partition and
73.52 mW in the top's own cells. Release 1.4 draws at most 85% of that, so at
most 250.38 mW, with the same function, period and outline.

The SRAMs draw what their accesses cost: a bank reads or writes in a cycle
only where the bank schedule needs it, and draws nothing in the others, so
their 20.0 mW a partition and 2.1 mW at the top are the function's own. The
rest goes to the registers' clock pins, which draw about 5.5 uW a register at
127.5 MHz whether or not the data change, to the clock trees that drive them,
and to the logic. Release 1.4 takes the registers and the trees first (Clock
gating), then the trees' leaves, then the cells that the repairs sized larger
than their slack needs.

Clock tree leaves
-----------------

The tree builder gives every leaf the drive of the tree's stage cells, a
``buf_8`` or ``inv_8``, because it aims the whole tree at 84 ps of transition
at the slow corner (Partition clock insertion). A leaf drives at most 8 clock
pins and a short wire, which a ``buf_2`` drives to about 0.15 ns, and a
``buf_8`` takes about four times a ``buf_2``'s energy a cycle. After the
build, each leaf, a buffer or inverter whose loads are all register or clock
gate clock pins, takes the smallest drive of its kind whose loads see at most
0.15 ns at the slow corner, never more than the builder gave it. The
clock-path limit is 0.5 ns (Transition limits). The top sizes its leaves
before it balances its registers to the partitions, so the balance counts the
leaves' delay.

Power recovery
--------------

The repairs size cells for estimated wires and for misses that the routed ECO
then closes, so many paths keep slack. A ``recover`` stage follows the routed
ECO at both levels. It times every mode at the slow and fast corners on
sign-off's extraction, as the ECO does, sizes cells down and takes buffers out
where every scene keeps its setup margin (0.05 ns at the partition, 0.10 ns
at the top, since routing the changed nets cost the top 24 ps against the
recovery's own estimate), mends the transitions that smaller drivers leave,
routes the changed nets and extracts again. The stage keeps its change only
where setup stays at least 0.02 ns, hold at the ECO's target and no
transition goes over its limit, and otherwise takes it back whole.

Figures
-------

Release 1.4 against release 1.3 by this measure, in mW (release runs, run
record Power recovery):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.3
     - Release 1.4
   * - partition: registers, clock tree, logic, SRAMs
     - 18.60, 8.10, 8.55, 20.00
     - 15.19, 4.20, 7.35, 20.00
   * - partition, each
     - 55.26
     - 46.74
   * - top's own cells: registers, clock tree, logic, SRAMs
     - 37.00, 17.76, 16.65, 2.11
     - 19.97, 6.93, 14.07, 2.11
   * - top's own cells
     - 73.52
     - 43.07
   * - whole block
     - 294.57
     - 230.05, 21.9% less

Budgets
=======

The budgets below are targets for synthesis and layout. They are derived from
the kit's slow Liberty at moderate slew and load. None of them is a measured
result.

Stage timing
------------

.. list-table:: One register stage at the slow corner
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 7.84
   * - setup uncertainty
     - -0.24
   * - clock-to-output of a scan flop
     - -0.50
   * - setup
     - -0.20
   * - scan multiplexer in front of every flop
     - -0.18
   * - 5% derate on clock-to-output, logic and the unshared clock path
     - -0.36
   * - logic and wire
     - about 6.3

Placed timing before routing must be no worse than -0.39 ns of worst setup
slack (5% of the period) at the slow corner, with scan flops, clock gates,
derate and uncertainty in place.

SRAM read
---------

The clock-to-data time of the SRAM is 6.5 ns at the slow corner (kit
Liberty). With the SRAM clock 0.7 ns early, the data reach the pins 5.8 ns
after the registers' clock, which leaves::

   7.84 - 5.8 - 0.24 (uncertainty) - 0.20 (setup) - 0.18 (scan mux)
        - 0.33 (5% of the read time) = about 1.1 ns

for the wire to the read-data register. The read data therefore go into a
register within 100 um of the pins with no logic in front of it, and the lane
adds in the next cycle. In ``bist`` mode the same register is the compare
register, and the compare is in the following stage.

SRAM input hold
---------------

At the slow corner the SRAM needs about 1.0 ns of hold on ``A_DIN`` and
0.9 ns on ``A_ADDR``, and about 0.4 ns on the enables. A register's
clock-to-output is about 0.33 ns, so with a common clock each data and address
input would be about 0.7 ns short. 20 banks of 73 data and address inputs
would take 24,000 to 42,000 um2 of delay cells, most of the hold-buffer
budget. The early SRAM clock moves the hold window 0.7 ns earlier, which
covers the shortfall without delay cells at the nominal lead. Pins where the
lead or the launch delay comes out short are covered by the residue budgeted
below.

Port budgets
------------

External delays count from the mean clock arrival at the registers and apply
in ``func`` and ``bist``. What is left inside is the period less the external
delay, uncertainty, the register's setup or clock-to-output, and derate.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - External delay
     - Left inside
     - Consequence
   * - ``fe*_`` inputs and ``fe*_ready``
     - north
     - 3.1 ns
     - about 3.9 ns
     - port registers within 200 um of their pins
   * - ``corr_out*_``, ``corr_in_``
     - south
     - 3.5 ns
     - about 3.5 ns
     - registers below the gaps and at the middle of the south edge
   * - ``det_``
     - east
     - 3.9 ns
     - about 3.1 ns
     - record FIFO output registers at the east pins
   * - ``dl_in_``, ``dl_out_``
     - west, east
     - 3.9 ns each side
     - about 3.1 ns
     - first and last feedthrough registers at the pins
   * - ``apb_``
     - west
     - 8 ns of 20 ns
     - about 11 ns
     - APB registers at the west end
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``test_phase``
     - west
     - 4.0 ns in, 2.0 ns out (``jtag_tdo``), 4.0 ns out (``test_phase``),
       against ``test_clk``
     - about 5 ns, 2 ns for ``jtag_tdo`` from the falling edge
     - TAP and shift clock generator at the west end

The partition's ports are budgeted from the top's. The branch link passes
from the top's north pins through one buffer in the port buffer strip into
the partition's north pins, so the partition takes the top's 3.1 ns with
0.4 ns added for the buffer and its wire. Paths
between the top and a partition's south pins are one register stage split at
the partition's pin.

.. list-table:: Partition port budgets
   :header-rows: 1

   * - Ports
     - ``func``, ``bist``
     - ``shift``, ``capture``
   * - ``fe_*`` in and out
     - 3.5 ns
     - 0 to 5.0 ns in, 5.5 to 10.5 ns out (Tester protocol)
   * - ``corr_*``, ``sts_*``, ``bist_fail`` out
     - 4.5 ns
     - 23.0 ns
   * - ``cfg_*`` in
     - 4.0 ns
     - 20 to 37 ns
   * - ``bist_*`` in
     - 5.0 ns
     - 20 to 37 ns
   * - ``rst_n``
     - 3.0 ns
     - 15 ns maximum delay
   * - ``scan_in`` in, ``scan_out`` out
     - 3.9 ns
     - 5 to 28 ns in, 20.0 ns out

The ``cfg_*`` inputs are registered beside the south pins before they travel
1.5 mm up the east column to the input buffer and the phasor generator. The
BIST command is registered beside the pins as well, and again beside each
bank. ``bist_en`` also reaches the ``fe_ready`` register at the north edge
directly, within its 5.0 ns budget. In ``shift`` and ``capture`` a path from
the top reaches ``u_branch3`` only 5 ns after the top's edge, so the 37 ns
input delay leaves about 2.8 ns inside the partition, enough for a register
beside the pins.

``apb_pslverr`` is a registered error gated by ``apb_psel`` and
``apb_penable``. These two gates are the only logic from pins to pins, and
the path is budgeted at the APB's 8 ns on each side.

Feedthrough segment
-------------------

The die is about 3.7 mm wide and the feedthrough has registers at the west
pins, at mid-die and at the east pins, so each of the two inner segments is
about 1.85 mm of wire in one 7.84 ns stage. On Metal3 and Metal5 with
repeaters this is within the 6.3 ns of a stage. The outer segments fit the
3.9 ns port budgets because the end registers sit at the pins.

Partition clock insertion
-------------------------

At most 1.2 ns at the slow corner, from the partition's ``clk`` pin to its
registers. The top balances its own registers to it. Release 1.2's partition
misses it: its registers clock 1.257 ns after the pin by sign-off (a mean of
1.199 ns at the clock stage). The tree builder's insertion moved by up to 0.12 ns between
layouts that differed only in a few cells at placement (1.127 ns at the clock
stage with the scan enable's port buffer left out), so the budget needs a
tree that holds its depth, not a placement that happens to suit it.

Release 1.4's partition misses it by more: 1.331 ns by sign-off (1.284 ns at
the clock stage). The leaves sized to their load add about 0.03 ns (1.226 ns
at the clock stage on release 1.3's RTL), and the clock gates add a stage to
the branches behind them, to which the tree builder balances the ungated
registers. The tree is ten stages deep from the pin, of which the first five
carry the clock across the partition's 1,480 um height, so a fanout of 8 leaves
no level to spare. The partition's views carry the figure, and the top
balances its registers to it, so no path misses by it.

Band insertion
--------------

The top's own registers clock at the partitions' registers' mean arrival at
the slow corner: the arrival at the partitions' ``clk`` pins plus the
insertion of their views (1.13 to 1.16 ns). Paths between the band and the
partitions then see no skew but that of the two trees. The clock tree stage
delays the core tree at its root, behind the clock multiplexer, until the
band's mean arrival is within 0.05 ns of that target, and the chain's last
cell, which drives the band's first level and the four SRAM branches, is a
``buf_16``. After placement the target was 2.25 to 2.37 ns and the band's
estimate 2.41 ns. On the routed top of run P, timed as sign-off times it at
slow, the partitions' pins clock at 1.37 to 1.49 ns and so their registers at
2.51 to 2.62 ns, the band's mean arrival is 2.68 ns, and the root cell drives
613 fF at 0.23 ns of slew (as a ``buf_8`` it drove 670 fF at 0.54 ns).

Transition limits
-----------------

Every mode at both levels limits the transition at every data pin to 1.0 ns
and at every pin of a clock path to 0.5 ns, at every corner. The constraints
set both, and both sign-off configurations hold the data limit as their
maximum slew, so that sign-off's electrical and constraint checks judge them.

The library is characterized at input transitions from 0.019 to 2.507 ns,
with points at 0.641 and 1.263 ns, and its own limit is the last point. The
data limit is about an eighth of the 7.84 ns period. It keeps every delay
below the 1.263 ns point, where the tables' last interval spans 1.24 ns and
two timers that interpolate a slow edge differently part. On the release 1.1
top the router's timer and sign-off's differed by 0.18 ns on one path whose
nets had transitions of 1.39 and 0.79 ns.

The clock trees are built from ``buf_8`` and ``buf_16`` cells, and reach
the registers' clock pins within 0.1 ns at slow. The longest clock wires run
from a partition's clock port to its far SRAM banks, up to 1.7 mm for the
banks' early clock, and reach 0.37 ns at slow. The clock-path limit of 0.5 ns
covers these with margin and stays below the library's 0.641 ns point.
Sign-off holds every register's clock pin to 150 ps at typical besides, which
the trees meet.

``scan_en`` is held by case analysis in function, which hides its tree's
transitions from the repairs of the function constraints. Placement therefore
repairs the tree with the enable free, and the routed repair times
``capture``, where the enable is an input. Placement and the routed repair aim
20% inside the data limit, for the estimates' distance to sign-off's
extraction, and the routed repair ends only once no transition is over a
limit in any mode at either corner.

A partition's outputs drive the top's wire from the partition's edge to the
top's first buffer, at least 200 um across the SRAM row from a south pin, since
no row lies in the row's gaps, and up to the 400 um at which the top's placement
cuts long wires. The partition's constraints therefore load every output with
0.1 pF, about 400 um of wire at 0.23 fF/um at slow with a buffer's input. At
10 fF every output was driven by a ``buf_1``, and the top's nets from the
partitions reached up to 2.9 ns.

The router's timer gives a net held by case analysis no transition, and
``test_mode`` is held in every mode. The top's routed repair sizes the drivers
of that tree's nets over 300 um by their length instead.

On release 1.2's layouts every net meets both limits at both levels (run record
Transition limits). The worst transitions at slow in ``capture`` are 0.83 ns of
data (the scan enable's tree) and 0.39 ns on clock paths at the partition, and
0.95 ns of data and 0.12 ns on clock paths at the top.

Hold buffers
------------

Hold buffers and delay cells added for hold must stay under 2% of the cell
area in every mode at both corners, about 25,700 um2 at the estimate. The
budget is shared by source:

.. list-table::
   :header-rows: 1

   * - Source
     - Basis
     - Budget (um2)
   * - SRAM data and address inputs
     - residue after the early clock, up to a quarter of the 1,460 inputs
       with one delay cell
     - 6,000
   * - SRAM BIST inputs
     - one cell per command bit per bank at most
     - 1,500
   * - scan shift within a group
     - direct flop-to-flop hops at the fast corner
     - 6,000
   * - scan hand-over between groups
     - 5 ns of margin by design
     - 0
   * - ports
     - about 480 inputs with zero minimum delay, and the outputs
     - 2,000
   * - paths across the partition boundary
     - insertion mismatch between the levels
     - 2,000
   * - other
     - reserve for everything not above
     - 8,200
   * - total
     - 2% of about 1.29 mm2
     - 25,700

The table is set at the statement of work's estimate of about 1.29 mm2 of
cells. The limit itself is 2% of the synthesized cell area, and the top's
trial synthesis alone already has about 1.0 mm2 with scan flops, so the
limit grows at RTL freeze and the difference goes to the reserve. The hold
cells of the final netlists are summed by source against this table.

The repairs before routing, on estimated wires, bring hold to 0.1 ns in
function mode and the scan data pins to 0.05 ns in shift mode. The routed ECO
at both levels times every mode at the slow and fast corners on sign-off's
extraction and repairs hold only where it is under 0.02 ns, so that it adds
no cell to ends that already meet the target. Release 1.5's final netlists
(run record Releases, section Release 1.5):

.. list-table:: Hold cells of release 1.5: cells and um2, each level's final netlist
   :header-rows: 1

   * - Source
     - Partition
     - Top
   * - SRAM data and address inputs
     - 189, 1,475.1
     - 5, 72.6
   * - SRAM BIST inputs
     - 67, 667.7
     - 1, 14.5
   * - scan shift within a group
     - 1, 7.3
     - 99, 1,083.2
   * - scan hand-over between groups
     - 3, 29.0
     - none
   * - ports
     - none
     - 422, 5,347.0
   * - paths across the partition boundary
     - 29, 373.8
     - 642, 5,089.4
   * - other
     - 19, 137.9
     - 26, 214.1
   * - total
     - 308, 2,690.8
     - 1,195, 11,820.8
   * - share of the cell area without the spares
     - 0.732%
     - 1.745%

Estimates
=========

The figures in this document are budgets and estimates. The SRAM timing comes
from the kit's Liberty, and the SRAM power and grid from the kit's Liberty and
LEF abstract, so IR figures that include SRAM current are estimates. Measured
cell counts, timing, hold-buffer area and IR drop are in the run records, which
name the run that made each figure. The first synthesis kept four lanes: the
partition synthesized to 18,720 cells and the top's own logic to 38,865 cells,
against the 28,000 estimated.
