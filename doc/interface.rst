=================================
Mestre-PRACH interface reference
=================================

Mestre-PRACH takes one branch link per receive branch on its north edge,
sends each branch's window readouts to the correlation engine and takes the
delay profiles back on its south edge, and sends detection records to the MAC
on its east edge. The downlink bus passes through it from west to east. It is
configured over APB, and it is tested through JTAG and scan on its west edge.
The arithmetic, the schedules and the budgets behind these ports are in the
Mestre-PRACH combiner specification.

``LANES`` is the number of hypotheses (``prach_pkg::LANES``, 4, with 2 and 3
also supported). Unless a table says otherwise a port is active high, every
output except ``apb_pslverr`` and ``apb_pready`` is driven from a register, and
inputs are sampled on the rising edge of their clock. "Core" is ``clk_core``,
"APB" is ``apb_pclk`` and "test" is ``test_clk``. The edge is the die edge of
the pin.

Top ports
=========

Clock and reset
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 127.5 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low, asserted asynchronously

Branch links (``b`` = 0 to 3)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``fe<b>_valid``
     - in
     - 1
     - core
     - north
     - sample valid
   * - ``fe<b>_ready``
     - out
     - 1
     - core
     - north
     - partition ``u_branch<b>`` takes a sample
   * - ``fe<b>_iq``
     - in
     - 24
     - core
     - north
     - sample, I in [11:0], Q in [23:12], 12-bit two's complement each
   * - ``fe<b>_sc``
     - in
     - 10
     - core
     - north
     - subcarrier tag, 0 to 838
   * - ``fe<b>_rep``
     - in
     - 7
     - core
     - north
     - repetition tag within the replay, 0 to ``W x N - 1``

The pins of ``fe<b>_*`` lie above partition ``u_branch<b>``.

Correlation outputs (``b`` = 0 to 3)
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``corr_out<b>_valid``
     - out
     - 1
     - core
     - south
     - readout word of branch ``b`` valid
   * - ``corr_out<b>_sc``
     - out
     - 10
     - core
     - south
     - subcarrier of the word
   * - ``corr_out<b>_data``
     - out
     - ``LANES`` x 32
     - core
     - south
     - lane ``h`` in [32h + 31 : 32h] as ``{Q[15:0], I[15:0]}``, signed
   * - ``corr_out<b>_first``
     - out
     - 1
     - core
     - south
     - the word belongs to window 0 of a replay
   * - ``corr_out<b>_last``
     - out
     - 1
     - core
     - south
     - the word belongs to window ``N - 1`` of a replay

Profile input
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``corr_in_valid``
     - in
     - 1
     - core
     - south
     - profile word valid
   * - ``corr_in_hyp``
     - in
     - 2
     - core
     - south
     - hypothesis, 0 to ``LANES - 1``
   * - ``corr_in_lag``
     - in
     - 10
     - core
     - south
     - lag, 0 to 838
   * - ``corr_in_first``
     - in
     - 1
     - core
     - south
     - first-window mark of the window, copied back by the engine
   * - ``corr_in_last``
     - in
     - 1
     - core
     - south
     - last-window mark of the window, copied back by the engine
   * - ``corr_in_data``
     - in
     - 128
     - core
     - south
     - branch ``b`` in [32b + 31 : 32b] as ``{Q[15:0], I[15:0]}``, signed

Detections
----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``det_valid``
     - out
     - 1
     - core
     - east
     - record valid
   * - ``det_ready``
     - in
     - 1
     - core
     - east
     - the MAC takes the record
   * - ``det_zone``
     - out
     - 6
     - core
     - east
     - preamble zone
   * - ``det_lag``
     - out
     - 10
     - core
     - east
     - lag of the zone's peak
   * - ``det_hyp``
     - out
     - 2
     - core
     - east
     - hypothesis of the zone's peak
   * - ``det_peak``
     - out
     - 32
     - core
     - east
     - accumulated power of the peak, unsigned
   * - ``det_replay``
     - out
     - 8
     - core
     - east
     - number of the replay the record belongs to

Downlink feedthrough
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``dl_in_valid``
     - in
     - 1
     - core
     - west
     - downlink word valid
   * - ``dl_in_data``
     - in
     - 128
     - core
     - west
     - downlink word
   * - ``dl_out_valid``
     - out
     - 1
     - core
     - east
     - ``dl_in_valid`` three cycles later
   * - ``dl_out_data``
     - out
     - 128
     - core
     - east
     - ``dl_in_data`` three cycles later

APB
---

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``apb_pclk``
     - in
     - 1
     -
     - west
     - APB clock, 50 MHz
   * - ``apb_presetn``
     - in
     - 1
     - async
     - west
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``
     - in
     - 1
     - APB
     - west
     - select
   * - ``apb_penable``
     - in
     - 1
     - APB
     - west
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - APB
     - west
     - write
   * - ``apb_paddr``
     - in
     - 12
     - APB
     - west
     - byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - APB
     - west
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - APB
     - west
     - read data, 0 in a refused access
   * - ``apb_pready``
     - out
     - 1
     -
     - west
     - constant 1, no wait states
   * - ``apb_pslverr``
     - out
     - 1
     - APB
     - west
     - error response, see the rules below

``apb_prdata`` comes from registers. ``apb_pslverr`` is a registered error
gated by ``apb_psel`` and ``apb_penable``, the only logic from pins to pins.

Test and JTAG
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``test_clk``
     - in
     - 1
     -
     - west
     - TCK and source of the shift clocks, 100 MHz
   * - ``jtag_trst_n``
     - in
     - 1
     - async
     - west
     - TAP reset, active low, asserted asynchronously
   * - ``jtag_tms``
     - in
     - 1
     - test
     - west
     - TMS, sampled on the rising edge
   * - ``jtag_tdi``
     - in
     - 1
     - test
     - west
     - TDI, sampled on the rising edge
   * - ``jtag_tdo``
     - out
     - 1
     - test
     - west
     - TDO, changes on the falling edge, 0 outside Shift-IR and Shift-DR
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 selects the shift clocks and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - test
     - west
     - 1 shifts the scan chains. Changes between shift and capture, timed in
       capture against ``u_branch0``'s shift edge (Scan)
   * - ``scan_in``
     - in
     - 16
     - shift
     - west
     - chain inputs, sampled by ``u_branch0``'s shift edge
   * - ``scan_out``
     - out
     - 16
     - shift
     - west
     - chain outputs, launched by the top's shift edge
   * - ``test_phase``
     - out
     - 1
     - test
     - west
     - 1 in the ``test_clk`` cycle that ends with the top's shift edge

Partition ports
===============

``prach_branch`` has no parameters. Its ``fe_*`` link is on its north edge and
every other port on its south edge, at the south-east corner. Its side edges
have no pins. ``clk`` carries ``clk_core`` in function and the partition's
shift clock in test, selected in the top.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 8 8 52

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - partition clock
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - the top's synchronized core reset, active low
   * - ``fe_valid``
     - in
     - 1
     - clk
     - north
     - as ``fe<b>_valid``
   * - ``fe_ready``
     - out
     - 1
     - clk
     - north
     - 1 when out of reset, ``cfg_loaded`` is 1 and ``bist_en`` is 0; follows
       ``cfg_loaded`` by two cycles and ``bist_en`` by one
   * - ``fe_iq``
     - in
     - 24
     - clk
     - north
     - as ``fe<b>_iq``
   * - ``fe_sc``
     - in
     - 10
     - clk
     - north
     - as ``fe<b>_sc``
   * - ``fe_rep``
     - in
     - 7
     - clk
     - north
     - as ``fe<b>_rep``
   * - ``corr_valid``
     - out
     - 1
     - clk
     - south
     - readout word valid
   * - ``corr_sc``
     - out
     - 10
     - clk
     - south
     - subcarrier of the word
   * - ``corr_data``
     - out
     - ``LANES`` x 32
     - clk
     - south
     - one ``{Q, I}`` word per lane
   * - ``corr_first``, ``corr_last``
     - out
     - 1 each
     - clk
     - south
     - window marks
   * - ``cfg_loaded``
     - in
     - 1
     - clk
     - south
     - the top has loaded a configuration since the core reset, and no BIST
       request is pending while this partition is idle; registered beside the
       pin
   * - ``cfg_window_reps``
     - in
     - 5
     - clk
     - south
     - ``W``, 4 to 16, registered beside the pin
   * - ``cfg_windows``
     - in
     - 6
     - clk
     - south
     - ``N``, 1 to 32, registered beside the pin
   * - ``cfg_step``
     - in
     - ``LANES`` x 16
     - clk
     - south
     - phase step of hypothesis ``h`` in [16h + 15 : 16h], registered beside
       the pin
   * - ``sts_busy``
     - out
     - 1
     - clk
     - south
     - from the first accepted sample of a replay to the last readout word of
       its last window
   * - ``sts_tag_error``
     - out
     - 1
     - clk
     - south
     - one-cycle pulse per sample whose tags differ from the expected
       position
   * - ``bist_en``
     - in
     - 1
     - clk
     - south
     - drives ``A_BIST_EN`` of every bank through two register stages
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - clk
     - south
     - BIST access command, broadcast to every lane
   * - ``bist_addr``
     - in
     - 9
     - clk
     - south
     - BIST address
   * - ``bist_data``
     - in
     - 1
     - clk
     - south
     - data background: write value, or expected value of a read, as 64
       copies
   * - ``bist_clear``
     - in
     - 1
     - clk
     - south
     - clears the sticky fail bits
   * - ``bist_fail``
     - out
     - ``LANES``
     - clk
     - south
     - sticky compare fail per lane
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - as at the top
   * - ``scan_en``
     - in
     - 1
     - shift
     - south
     - as at the top, 0 to 22.0 ns after the registers' clock in capture
   * - ``scan_in``
     - in
     - 16
     - shift
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - south
     - chain outputs, tied 0 in the RTL and connected by scan insertion

The configuration inputs may change only while ``sts_busy`` is 0 or in the
first three cycles after the first sample of a replay is accepted. A change in
those three cycles applies to the whole replay: ``W`` and ``N`` set the
position only at the end of a repetition, the window marks taken with the first
few samples belong to a first repetition and are never read out, and
``cfg_step`` is read from subcarrier 4 of a repetition on. The top keeps to
this by loading its shadow registers only while its registered idle signal is
1.

Links
=====

Branch link
-----------

A sample is transferred on every rising edge of ``clk_core`` at which
``fe<b>_valid`` and ``fe<b>_ready`` are both 1. There is no other rule on
``fe<b>_valid``: the front end may raise and drop it in any cycle, and the
partition takes a sample exactly in the cycles where both are 1. The partition
can take a sample in every cycle, at window and replay edges too.
``fe<b>_ready`` does not depend on ``fe<b>_valid``.

``fe<b>_ready`` is 0 during a core reset and stays 0 until the first
configuration has been loaded after it. It rises on the third rising edge of
``clk_core`` after the edge that loads the configuration. A BIST request holds
it at 0 while its partition is not busy and not behind another partition,
until the run has ended. It falls within seven core cycles of the Update-DR
that sets ``start`` (eight when that rise clears done) if the partition is
idle and not behind, and otherwise five cycles after the partition's replay
ends. A held partition that falls behind another is released (BIST run). A
front end that starts a new replay before ``fe<b>_ready`` has fallen keeps its
partition busy and is served.

The partition processes every accepted sample at its expected position,
(0, 0) after reset, advancing in the order subcarrier 0 to 838 within a
repetition and repetition 0 to ``W x N - 1`` within a replay. A sample whose
tags differ from the expected position is processed at the expected position
and counted once in the branch's tag error counter. The tags never change the
expected position. A stream that loses or repeats a sample therefore stays
shifted, with tag errors, until the next core reset.

The four branch links are independent. Nothing requires the four front ends to
be aligned in time, but the engine combines the four readouts of a window and
the top counts windows at partition 0.

Correlation outputs
-------------------

Each partition's readout is a valid-qualified stream with no ready. In the last
repetition of every window the partition sends 839 words with
``corr_out<b>_sc`` 0 to 838 in order. Idle input cycles in that repetition
leave gaps in ``corr_out<b>_valid``, and nothing else does.
``corr_out<b>_first`` and ``corr_out<b>_last`` are constant over the 839 words.
The other outputs hold their last values while ``corr_out<b>_valid`` is 0. The
two words of a pair are on the ``corr_out<b>_*`` pins in consecutive cycles,
the odd one 11 or 12 cycles after the later sample of the pair was accepted on
the ``fe<b>_*`` pins (11 when the pair completes in an even cycle of the
lane's parity, 12 in an odd one). The word of subcarrier 838 is on the pins 11
or 12 cycles after its own sample. With a continuous input every word of one
readout has the same latency from its own sample.

Profile return
--------------

The profile input has no ready. The top takes a word in every cycle in which
``corr_in_valid`` is 1, and gaps are allowed anywhere. For every window that
all four partitions have read out, the engine must return ``LANES`` profiles of
839 lags:

* in hypothesis order 0 to ``LANES - 1``, each in lag order 0 to 838, with
  ``corr_in_hyp`` and ``corr_in_lag`` giving the position,
* with the window's ``corr_out<b>_first`` and ``corr_out<b>_last`` copied to
  ``corr_in_first`` and ``corr_in_last`` on every word of the window,
* in the order in which the windows were read out, one window after the
  other, never interleaved,
* with at most 15 windows read out and not yet fully returned at any time,
  because the top counts outstanding windows in 4 bits.

The latency from readout to profile is free, and the design depends on no
particular engine. The identity engine of the testbench returns, for
hypothesis ``h`` and lag ``l``, branch ``b`` equal to lane ``h`` of
subcarrier ``l`` of partition ``b``'s readout.

The top checks the order. After a core reset it is unsynchronised and drops
every word until one with hypothesis 0, lag 0 and ``corr_in_first`` set.
Words dropped while unsynchronised are not counted. While
synchronised, a word whose hypothesis, lag or marks differ from the expected
ones is dropped, counted in ``PROFILE_ERR``, and makes the top unsynchronised.
The window and the rest of its replay then give no records and do not advance
the replay number. The top takes up again at the next word with hypothesis 0,
lag 0 and ``corr_in_first`` set that follows a dropped word. The word that
breaks the order is dropped even if it would start a window. While
synchronised, the marks of a window are taken from its hypothesis 0, lag 0
word, and no rule ties a window's ``corr_in_first`` to the previous window's
``corr_in_last``. A replay's records and final values depend only on its own
profiles, also after an abandoned replay.

Detections
----------

A record is transferred on every rising edge at which ``det_valid`` and
``det_ready`` are both 1. While ``det_valid`` is 1 and ``det_ready`` is 0 the
record's fields do not change. ``det_valid`` does not depend on
``det_ready`` in the same cycle.

Records leave in the order in which their zones completed: by zone within a
replay, and replay after replay. A zone completes when the final value of
hypothesis ``LANES - 1`` at the zone's last lag has been processed, and its
record is written if the zone's maximum is strictly greater than
``THRESHOLD``. The record holds the zone's largest final value, and among
equal values the lowest hypothesis and then the lowest lag. A zone that runs
past lag 838 completes at lag 838 and can give a record. The record FIFO holds
64 records, the output register included. A record that finds it full is
dropped and counted in ``DETECT``. Fullness is taken from the count at the
start of the cycle in which the zone's record is presented to the FIFO, the
cycle before ``b`` below, so a record presented in the cycle in which a record
leaves a full FIFO is dropped. Records of one replay never exceed 64, so with
``det_ready`` held at 1 none is ever dropped. Records of zones that completed
before a profile sequence error stay in the FIFO and are sent. A pair of lags
is processed with its odd word, so a zone that ends on the even lag of a pair
gives no record when that odd word breaks the order.

The FIFO's records are held in the last hypothesis's bank. Its port serves
the accumulator first and gives the record port only odd cycles, the bank's
write cycles, so the time from a zone's end to ``det_valid`` depends on the
slot parity. Let ``m`` be the cycle in which the word of hypothesis
``LANES - 1`` at lag ``2j + 1`` is on the ``corr_in_*`` pins, where the zone's
last lag is ``2j`` or ``2j + 1``. With the FIFO empty and ``det_ready`` at 1:

* The record enters the write buffer in cycle ``b = m + LANES + 15`` if the
  last lag is ``2j``, and ``b = m + LANES + 16`` if it is ``2j + 1``.
* It is written into the bank in the first odd cycle ``w >= b`` and read back
  in the next odd cycle, ``w + 2``. The bank writes nothing for its own
  hypothesis in a last window, so no odd cycle is taken.
* ``det_valid`` rises in cycle ``w + 10 - LANES``.

The pair whose odd word is on the pins in cycle ``m`` is read in an even
cycle, ``m + 6``, or ``m + 7`` when it waits for one, in a one-window replay
too, where the read is not issued but its slot is the same. At ``LANES`` = 4
this gives:

.. list-table::
   :header-rows: 1

   * - Pair's read slot
     - Last lag ``2j``
     - Last lag ``2j + 1``
   * - ``m + 6``
     - ``m + 25``
     - ``m + 27``
   * - ``m + 7``
     - ``m + 26``
     - ``m + 26``

A zone that ends at lag 838 enters the write buffer ``LANES + 16`` cycles after
the word of lag 838 is on the pins, and the same rule gives ``det_valid``
26 or 27 cycles after that word at ``LANES`` = 4.

A zone cut short at lag 838 with fewer than 13 lags completes that many
cycles after the zone before it, whose record entered the write buffer in
``b`` and was written in ``w``; the write buffer holds both records. When the
second record is written in ``w + 2``, which one or two lags always give and
three give when ``b`` is even, the writes go ahead of the refill reads, so the
first record is read back in ``w + 4`` and the second in ``w + 6``, and with
``det_ready`` at 1 ``det_valid`` rises for the first in cycle
``w + 12 - LANES`` and for the second in cycle ``w + 14 - LANES``. Otherwise
each record follows the rule above from its own write cycle. Both records
come once and in zone order.

``det_replay`` is the replay number: 0 after a core reset and increased by one
(modulo 256) after the last lag of every completed replay, whether or not it
gave records. The counter holds the new number from ``LANES + 16`` cycles
(20 at ``LANES`` = 4) after hypothesis ``LANES - 1`` lag 838 of the replay's
last window is on the pins, for either slot parity, and
``DETECT`` shows it after the next status refresh. Every record of that
replay, its last zone's included, carries the number from before the
increment. A replay abandoned after a profile
sequence error does not advance the number.

Downlink feedthrough
--------------------

``dl_out_valid`` and ``dl_out_data`` are ``dl_in_valid`` and ``dl_in_data``
three core cycles earlier. ``dl_out_data`` is defined only while
``dl_out_valid`` is 1. The valid registers are cleared by the core reset, so
``dl_out_valid`` is 0 during it and for three cycles after.

APB registers
=============

Protocol
--------

The APB slave follows AMBA APB with zero wait states (``apb_pready`` is always
1). The address is decoded in the setup phase. In the access phase a write
takes effect and a read returns the value decoded in the setup phase. Only
``apb_paddr[11:0]`` is decoded and only word addresses are mapped. Reserved
bits read 0 and are ignored on writes. Reads have no side effects.

An access ends with ``apb_pslverr`` = 1 and has no effect in these cases:

* the address is not mapped, including addresses with ``apb_paddr[1:0]``
  other than 0 (a read also returns 0),
* a write to a read-only register,
* a write with a field out of range (see the register table), which leaves the
  whole register unchanged,
* ``STEP_h`` with ``h >= LANES``, which is not mapped,
* an access to a core-backed register (0x040 and up) while the core is in
  reset and until two ``apb_pclk`` edges after ``rst_core_n`` rises, which
  returns 0,
* an access whose setup phase ends on one of the first two rising edges of
  ``apb_pclk`` after ``apb_presetn`` rises, while the APB logic is still held
  by its reset synchronizer, which returns 0. An access whose setup phase ends
  on the third edge or later is served. ``apb_presetn`` is asynchronous, so an
  edge that comes within the synchronizer's resolution time of the release may
  count either way.

The core-reset check uses the APB side's copy of the core reset, which is
asserted together with ``rst_core_n``, so the error is given from the first
access phase during a core reset, also when the reset starts between the
setup and the access phase. A write is committed on the edge that ends its
access phase.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5052_4143
     - constant
   * - 0x004
     - ``WINDOW``
     - RW
     - 0x0000_0104
     - [4:0] ``window_reps`` (W, 4 to 16), [13:8] ``windows`` (N, 1 to 32),
       with W x N at most 128
   * - 0x008
     - ``POWER``
     - RW
     - 0x0000_0000
     - [4:0] ``shift``, right shift of the power sum
   * - 0x00C
     - ``ZONE``
     - RW
     - 0x0040_000D
     - [9:0] ``zone_len`` (13 to 839), [22:16] ``zone_count`` (1 to 64)
   * - 0x010
     - ``THRESHOLD``
     - RW
     - 0x0000_0000
     - [31:0] a record needs a peak strictly above this value
   * - 0x020 + 4h
     - ``STEP_h``
     - RW
     - 0x0000_0000
     - [15:0] phase step of hypothesis ``h`` per repetition, 65,536 a turn
   * - 0x030
     - ``CFG_STATUS``
     - RO
     - 0x0000_0001
     - [0] transfer pending, [1] core in reset
   * - 0x040
     - ``STATUS``
     - RO, core
     - 0x0000_0000
     - [0] a configuration has been loaded since the core reset, [1] datapath
       busy, [2] BIST running, [3] BIST done, [4] BIST fail, [5] profile stream
       synchronised (from release 1.3; 0 in release 1.2)
   * - 0x044
     - ``TAG_ERR01``
     - RO, core
     - 0x0000_0000
     - [15:0] branch 0, [31:16] branch 1 tag errors
   * - 0x048
     - ``TAG_ERR23``
     - RO, core
     - 0x0000_0000
     - [15:0] branch 2, [31:16] branch 3 tag errors
   * - 0x04C
     - ``DETECT``
     - RO, core
     - 0x0000_0000
     - [15:0] ``records_dropped``, [23:16] current replay number
   * - 0x050
     - ``PROFILE_ERR``
     - RO, core
     - 0x0000_0000
     - [15:0] profile words that broke the order while synchronised
   * - 0x054
     - ``BIST_FAIL``
     - RO, core
     - 0x0000_0000
     - [19:0] sticky fail per bank: bank ``4b + h`` is lane ``h`` of branch
       ``b``, bank ``16 + h`` is the top's bank of hypothesis ``h``; bits of
       lanes at or above ``LANES`` are 0

The counters are 16 bits, saturate at 0xFFFF and are cleared only by a core
reset. ``CFG_STATUS[0]`` is 1 while the configuration is dirty or a transfer is
in its handshake, and is 1 after an APB reset until the first transfer ends.
``STATUS[1]`` is 1 whenever the datapath is not idle, including windows that
are still in the engine. ``STATUS[2]`` is 1 from a BIST request until the run
ends, including the wait for idle. ``STATUS[5]`` is a change after release
1.2, made in metal for release 1.3 (Mestre-PRACH combiner specification,
section Changes after release 1.2); release 1.2 reads 0 there. It is 1 while the top is synchronised to the profile stream
(Profile return). It is 0 after a core
reset and after a word that breaks the order, until the top takes a word with
hypothesis 0, lag 0 and ``corr_in_first`` set.

Configuration transfer
----------------------

The configuration registers (``WINDOW``, ``POWER``, ``ZONE``, ``THRESHOLD``
and ``STEP_h``) live in the APB domain and read back what was written. The
core uses shadow copies. A write marks the configuration dirty, and the APB
side then sends the whole configuration to the core. The core loads it only
while the datapath is idle, that is with no replay in progress in any
partition, no window outstanding in the engine and the profile pipeline
empty. ``CFG_STATUS[0]`` falls when the core has loaded the last write.

Requests meet as follows:

* Several writes before a load: the core loads the registers as they are when
  the transfer starts. A write during a transfer marks the configuration dirty
  again and is sent by the next transfer, so the shadow always ends equal to
  the registers. Intermediate states may be skipped.
* A write during a replay: it takes effect after the replay and all its
  profiles have been processed. Under traffic that never pauses between
  replays there is no idle point, so the configuration must be changed between
  replays with the traffic paused.
* A load and the first sample of a new replay: the load can still take
  effect on the edge that accepts that sample or on either of the two edges
  after it. The replay then runs entirely on the new configuration.
* A write while the core is in reset: accepted, and sent after the core reset
  ends.

Status snapshot
---------------

The core-backed registers read an APB-side snapshot of the core status, which
is refreshed continuously and is never more than 16 ``apb_pclk`` cycles old
while the core runs. Two reads of one counter can therefore return the same
value although it changed in between. The snapshot is cleared while the core
or the APB side is in reset. After an APB reset it is refreshed within 16
``apb_pclk`` cycles of the release, and the core-backed registers read 0 until
then.

JTAG and memory BIST
====================

TAP
---

The TAP follows IEEE 1149.1 on ``test_clk``. It is reset by ``jtag_trst_n``
and by five ``test_clk`` cycles with ``jtag_tms`` high. The instruction
register is 4 bits and captures 0b0001.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0b0001, selected after reset
     - 32 bits, 0x1505_2001 (version 1, part 0x5052, manufacturer field 0,
       bit 0 = 1)
   * - ``MBIST``
     - 0b1000
     - 24 bits, below
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1 bit, captures 0

MBIST data register
-------------------

The register is 24 bits, shifted least significant bit first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Capture
     - Update
   * - [0]
     - running: a request is pending or a run is in progress
     - ``start`` (level)
   * - [1]
     - done
     - ignored
   * - [2]
     - fail, the OR of the bank fail bits
     - ignored
   * - [22:3]
     - fail bit of bank 0 to 19 (numbering as in ``BIST_FAIL``), valid while
       done is 1
     - ignored
   * - [23]
     - 0
     - ignored

``start`` is cleared by a TAP reset. Every capture holds running, done, fail
and the bank fail bits as they stood together in one core cycle, so a capture
that shows done holds the run's bank fail bits and their OR, and at the end of
a run running and done are never both 0. Fail and the bank fail bits are
cleared when a run enables the banks and set four core cycles before done.

BIST run
--------

A rise of ``start`` starts a run, also when done is still 1 from a run that
ended with ``start`` cleared. That rise first clears done, which puts the
request one core cycle later. The request holds ``fe<b>_ready`` low, in each
partition that is not busy and not behind another, until the run ends. After nine cycles the
controller waits for the datapath to be idle, then enables the BIST ports of
all 20 banks, clears the fail bits and runs March C- over all 512 addresses
with backgrounds all 0 and all 1. With the datapath idle the run takes 5,147
core cycles (40.4 us) from request to done. At the end it captures the fail
bits, disables the BIST ports, sets done and releases ``fe<b>_ready``. Done and
the fail bits are kept until ``start`` changes. Clearing ``start`` clears done,
and the fail bits stay until the next run starts. Clearing ``start`` during a
run does not stop it. A second run needs ``start`` cleared and set again.
Status read through the MBIST register is three to eight ``test_clk`` cycles,
plus up to four core cycles, behind the core.

A replay in progress when the request arrives finishes, and the run starts
once its profiles have returned and the datapath is idle. A partition is
behind while another partition has read out more windows than it, or as many
and has started the next, counted from the core reset. A partition that is
behind is not held, and is released if already held, because the engine
returns a window only once every partition has read it out. The run waits
until every partition has read out the same windows. With replays back to
back a partition stays busy and the run waits until the front ends pause.
Clearing ``start`` while the request waits withdraws it and releases
``fe<b>_ready``. A functional access to a bank never meets a BIST access,
because the datapath is idle from the moment the BIST ports are enabled until
they are disabled, and the engine has no window outstanding to return.

Records waiting in the FIFO do not delay a run, but the FIFO's records are
held in the last hypothesis's bank, which the run overwrites. The request
blocks the record port of that bank from two cycles after the controller
raises it, at least nine cycles before the bank's ``A_BIST_EN`` rises, until
at least a cycle after ``A_BIST_EN`` has fallen at the end of the run, and
also while a withdrawn request was pending. When the block begins, the
records waiting in the bank or in its write buffer are discarded and added to
``records_dropped``. A record that completes during the block is dropped and
counted. Refill reads issued before the block reach the output register, and
the two output entries are kept, so ``det_valid`` and ``det_*`` hold until the
MAC takes them, during the run too. At most two records therefore survive a
run. No functional access reaches any bank in the cycle before, the cycle of,
or the cycle after a change of its ``A_BIST_EN``.

Scan
====

In test mode (``test_mode`` = 1) each group shifts on its own phase of
``test_clk`` divided by 4. ``test_phase`` marks the ``test_clk`` cycle that
ends with the top's shift edge. The other groups follow at 5 ns
(``u_branch3``), 10 ns (``u_branch2``), 15 ns (``u_branch1``) and 20 ns
(``u_branch0``). The first top shift edge is the fourth ``test_clk`` rising
edge after the TAP reset ends.

The tester applies its inputs and strobes the outputs once per 40 ns shift
cycle. Each input changes 5 ns after the edge of the group that takes it, when
that group has clocked, and each output is strobed 5 ns before the next edge of
the group that launches it. Every change and strobe is placed within 0.5 ns of
its time. The scan description counts its tester cycle from
the ``test_clk`` rising edge at which ``test_phase`` rises, 10 ns before the
top's shift edge:

.. list-table::
   :header-rows: 1

   * - Ports
     - Group
     - Change (ns)
     - Strobe (ns, next cycle)
   * - ``scan_in``, the APB inputs, ``corr_in_*``, ``det_ready``, ``dl_in_*``
     - top, edge at 10 ns
     - 15
     -
   * - ``scan_out``, the APB outputs, ``corr_out*``, ``det_*``, ``dl_out_*``
     - top
     -
     - 5
   * - ``fe3_*`` in, ``fe3_ready``
     - ``u_branch3``, edge at 15 ns
     - 20
     - 10
   * - ``fe2_*`` in, ``fe2_ready``
     - ``u_branch2``, edge at 20 ns
     - 25
     - 15
   * - ``fe1_*`` in, ``fe1_ready``
     - ``u_branch1``, edge at 25 ns
     - 30
     - 20
   * - ``fe0_*`` in, ``fe0_ready``
     - ``u_branch0``, edge at 30 ns
     - 35
     - 25
   * - ``scan_en``
     - every group
     - 35
     -

The top's registers, or a partition's clock pin, clock 1.0 to 3.0 ns after
their group's edge at the ``test_clk`` pin, and a partition's registers at most
1.5 ns after its pin, so every change comes after the clock of the group that
takes it. ``scan_in`` is taken by ``u_branch0`` 15 ns after it
changes. ``scan_en`` changes where no group clocks, after ``u_branch0``'s edge
and 15 ns before the top's next one. It falls in the cycle of the last shift
edges and rises in the cycle of the capture edges, each time at 35 ns. The
capture constraints time it at the top's registers against the top's edges
and at each partition from its pin, and the flat timing of both levels times
it at every group. The JTAG ports keep their ``test_clk``
timing (``jtag_tms`` and ``jtag_tdi`` within 4 ns after each rising edge,
``jtag_tdo`` from the falling edge, ``test_phase`` within 4 ns of the rising
edge). The tester runs no JTAG operation while shifting or capturing, and
``jtag_trst_n`` stays high. ``test_mode`` is static and changes only with
``test_clk`` stopped or the block in reset. In capture (``scan_en`` = 0) the
groups capture in the order top, ``u_branch3``, ``u_branch2``, ``u_branch1``,
``u_branch0``, each from the state left by the groups before it. The reset
pins reach the registers directly in test mode and change only while the
shift clocks are still.

Reset behaviour at the ports
============================

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During the reset
     - After the reset
   * - ``rst_core_n``
     - ``fe<b>_ready``, ``corr_out<b>_valid``, ``det_valid`` and
       ``dl_out_valid`` are 0. Profile words are ignored. APB accesses to 0x040
       and up end with ``apb_pslverr`` and read 0. Other APB registers work,
       and ``CFG_STATUS[1]`` is 1.
     - The configuration is resent without software action, and ``fe<b>_ready``
       rises on the third core edge after it is loaded. Profile words are
       dropped until a word with hypothesis 0, lag 0 and ``corr_in_first``.
       Counters and the replay number start at 0. A whole first window that the
       engine held across the reset begins with such a word and starts a
       replay, on the configuration loaded at that time (the reset values
       before the first load, so a ``THRESHOLD`` of 0). That replay's records
       are sent with replay number 0, and the number advances after its window
       with ``corr_in_last``. Core-backed registers read 0 until the first
       status refresh. ``dl_out_valid`` follows ``dl_in_valid`` after three
       cycles. If ``start`` is still set in the MBIST register, a new BIST run
       follows.
   * - ``apb_presetn``
     - APB accesses end with ``apb_pslverr`` and read 0. The core keeps
       running on its loaded configuration. It sees the reset through a
       two-stage synchronizer, and loads are blocked from the third or
       fourth ``clk_core`` edge after ``apb_presetn`` falls on. A load takes effect
       whole in every register that it loads, or not at all.
     - The APB registers hold their reset values, the core-backed ones until
       the first status refresh. An access whose setup phase falls within two
       ``apb_pclk`` edges of the release is refused.
       The reset values are sent to the core and loaded at its next idle
       point.
   * - ``jtag_trst_n``
     - ``jtag_tdo`` is 0 and the shift clocks are stopped at 0.
     - The TAP is in Test-Logic-Reset with ``IDCODE`` selected and ``start``
       cleared. A BIST run already in progress completes, and its result
       stays readable in ``STATUS`` and ``BIST_FAIL``. The first top shift
       edge is the fourth ``test_clk`` rising edge after the release.

No port accepts a transfer while the logic behind it is in reset. The minimum
asserted lengths are 4 cycles of the reset's own clock for each of the three
resets, with all clocks running. The derivation is in the Mestre-PRACH
combiner specification, section Resets.
