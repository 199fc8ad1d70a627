==============================
Mestre-PRACH chip integration
==============================

Mestre-PRACH is placed in the chip as one hard block, ``prach_top``. The four
``prach_branch`` partitions (``u_branch0`` to ``u_branch3``) and the top's four
SRAMs are macros inside it, so the chip sees only the top's outline, its pins
on the four die edges, its supply straps on TopMetal2 and its views. What the
ports carry, their protocols and the registers behind them are given in the
interface reference.

The section Release 1.5 and the supply figures (section Supply) are those of
release 1.5's final layouts at commit ``36befad``, from its release runs and
its hand-off; the partition's layout is release 1.4's. The section Release 1.4
gives release 1.4's figures. The other figures below are those of release
1.2's final layouts at commit ``48e28f1``, where the sections Release 1.4 and
Release 1.5 give what changed. They come from the release runs of the top and
of the partition on those layouts in a fresh clone, the hand-off written from
them (run record Hand-off, section Release 1.2), the top's floorplan log, its
final DEF, and the project's checks and netlist simulations at the end of each
release run. Each section names its source. The outline, the pins' edges and
the supply taps are the same in every layout.

Both levels are signed off at release 1.2 and at release 1.5: each release run
ended in SIGNOFF PASS under the release bars, and the project's checks and
netlist simulations passed (run record Releases, sections Release 1.2 and
Release 1.5).

Release 1.5
===========

The mended RTL changes no port, pin name or width (run record RTL faults).
Three timings at the ports change, as the interface reference states them: a
busy partition's ``fe<b>_ready`` falls five cycles after its replay ends when
a BIST request waits, and a partition that another is ahead of is released
until it catches up (Branch link, BIST run); the MBIST register is three to
eight ``test_clk`` cycles and up to four core cycles behind the core (BIST
run); and configuration loads are blocked from the third or fourth
``clk_core`` edge after ``apb_presetn`` falls (Reset behaviour at the ports).

Release 1.5 is declared from the layouts of commit ``36befad``, and both
levels are signed off: each release run ended in SIGNOFF PASS under the
release bars (run record Releases, section Release 1.5). The partition's
layout is release 1.4's, the same final DEF, and its views in the hand-off
have release 1.4's contents; only its GDS and SPEF files differ, by the dates
written into them. The top is laid out again, and its views are written by
``make handoff`` into ``build/handoff/prach_top/`` (run record Hand-off,
section Release 1.5). Its floorplan script is release 1.4's, which sets the
outline, the supply straps and taps and each pin's edge. The pins' positions
and layers follow the new placement: those of ``prach_top_pins.csv`` and the
LEF in release 1.5's hand-off are the ones the chip's routing must take.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - power at the workload, the top with its partitions
     - 230.05 mW
     - 230.94 mW
   * - power at the workload, a partition
     - 46.74 mW
     - 46.74 mW
   * - setup and hold slack by sign-off (top)
     - +0.128 ns, +0.094 ns
     - +0.067 ns, +0.078 ns
   * - flat timing, function and BIST
     - setup +0.152 ns at slow, hold +0.052 ns at fast
     - setup +0.069 ns at slow, hold +0.007 ns at fast
   * - flat timing, shift and capture setup at slow
     - +1.406 ns
     - +1.466 ns
   * - scan enable in capture, hold at ``u_branch0``
     - +6.791 ns slow, +3.270 ns fast
     - +6.445 ns slow, +3.161 ns fast
   * - scan chains
     - 1,166 to 1,171 flops, 390 or 391 in the top's segment
     - 1,173 to 1,178 flops, 397 or 398 in the top's segment
   * - hold cells
     - partition 0.732%, top 1.696% of the cell area
     - partition 0.732%, top 1.745%
   * - clock-path transition, worst
     - 0.414 ns (partition), 0.213 ns (top)
     - 0.414 ns (partition), 0.212 ns (top)
   * - partition clock insertion at slow
     - 1.331 ns
     - 1.331 ns
   * - cells, top's own, at the final stage
     - 35,839
     - 37,107
   * - timing from the views against sign-off
     - within 2 ps at slow, up to 27 ps worse at fast (``jtag_tdo``)
     - within 5 ps in function; up to 43 ps worse at slow in shift and
       capture, and 18 ps at fast (``jtag_tdo``)

The flat hold of +0.007 ns lies at the top's outputs ``dl_out_data[13]`` and
``det_zone[4]`` against their minimum output budget (External delays), where
sign-off's timing of the top reads +0.196 ns and +0.197 ns. The difference
between the two was not looked into.

Release 1.4
===========

Release 1.4 keeps release 1.3's function and recovers power at the workload
with clock gates, clock tree leaves sized to their load and a power recovery
stage (Mestre-PRACH combiner specification, sections Clock gating and Power at
the workload). Both levels are laid out again from release 1.4's RTL by the
flow, so every view is new, and both are signed off: each release run ended in
SIGNOFF PASS under the release bars (run record Releases, section Release
1.4). Its views are written by ``make handoff`` into ``build/handoff/prach_top/``
and ``build/handoff/prach_branch/`` (run record Hand-off, section Release 1.4).

The outline, the supply straps and taps, and every pin's edge are those given
below. The pins' positions and layers follow the new placement: 1,277 of the
1,323 top pins moved along their edge or changed layer within its pair of
layers. The tables in section Pins give release 1.2's positions, and release
1.4's are those of ``prach_top_pins.csv`` and the LEF in its hand-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - power at the workload, the top with its partitions
     - 294.57 mW (292.06 mW over the whole run)
     - 230.05 mW
   * - power at the workload, a partition
     - 55.26 mW
     - 46.74 mW
   * - setup and hold slack by sign-off (top)
     - +0.098 ns, +0.100 ns
     - +0.128 ns, +0.094 ns
   * - flat timing, function and BIST
     - setup +0.106 ns at slow, hold +0.056 ns at fast
     - setup +0.152 ns at slow, hold +0.052 ns at fast
   * - flat timing, shift and capture setup at slow
     - +1.385 ns
     - +1.406 ns
   * - scan enable in capture, hold at ``u_branch0``
     - +3.189 ns slow, +1.935 ns fast
     - +6.791 ns slow, +3.270 ns fast
   * - scan chains
     - 1,166 to 1,170 flops, 390 in the top's segment
     - 1,166 to 1,171 flops, 390 or 391 in the top's segment
   * - hold cells
     - partition 1.823%, top 1.638% of the cell area
     - partition 0.732%, top 1.696%
   * - clock-path transition, worst
     - 0.389 ns (partition), 0.117 ns (top)
     - 0.414 ns (partition), 0.213 ns (top)
   * - partition clock insertion at slow
     - 1.257 ns
     - 1.331 ns
   * - cells, top's own, at the final stage
     - 43,594
     - 35,839
   * - timing from the views against sign-off
     - within 8 ps at slow, up to 24 ps worse at fast
     - within 2 ps at slow, up to 27 ps worse at fast (``jtag_tdo``)

Release 1.3
===========

Release 1.3 changes the top in the metal and via layers only, on release
1.2's layouts (Mestre-PRACH combiner specification, section Changes after
release 1.2), and adds ``STATUS[5]`` (interface reference, section Register map).
The partition is release 1.2's. The outline, the pins, the LEF, the supply
straps and every cell's place are release 1.2's, so the chip's floorplan and
power connection need no change. Its release run of commit ``8a7eab7``
ended in SIGNOFF PASS at both levels, with the top's frozen check passing
against release 1.2's top (run record Releases, section Release 1.3).

Its views are written by ``make eco-handoff`` into
``build/handoff/prach_top_eco/``, under the same file names as release 1.2's
(run record Hand-off, section Release 1.3). The figures in the sections
below are release 1.2's. Those that change in release 1.3 are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - scan chains 14 and 15
     - 1,165 flops each
     - 1,166 flops each (390 in the top's segment, as in the other chains)
   * - setup and hold slack by sign-off (top)
     - +0.100 ns, +0.100 ns
     - +0.098 ns, +0.100 ns
   * - flat timing, function and BIST
     - setup +0.107 ns at slow, hold +0.055 ns at fast
     - setup +0.106 ns at slow, hold +0.056 ns at fast
   * - flat timing, shift and capture setup at slow
     - +1.373 ns
     - +1.385 ns
   * - power with the partitions, function
     - 292.02 mW
     - 292.06 mW
   * - timing from the views against sign-off
     - within 8 ps at slow, up to 24 ps worse at fast
     - the same (Integration timing from the hand-off, section Release 1.3)

The drops, the hold cells and the clock-path transitions are release 1.2's
figures in both.

The outline is fixed at RTL freeze at 3,904 x 1,952 um (7.62 mm2). The top has
28,911 synthesized cells of its own, against the 28,000 planned, and 43,594 at
the final stage, with 1,290 antenna diodes and 1,609 tie cells and without
fillers. The router left no violation (top's sign-off).

Outline
=======

The die is a rectangle twice as wide as it is tall. It is sized so that the
top's own standard cells, with scan flops, fill 63% of the rows that may hold
cells, in the band along the south edge and at the ends of the SRAM row
(Mestre-PRACH combiner specification, section Outline). At the floorplan the
top has 28,911 cells of its own with the partitions' port registers, 606,120
um2 once the flops take scan, and they fill 64.2% of those rows (the floorplan
stage's report). The die is set in ``flow/prach_top/setup.tcl``.
``flow/prach_top/floorplan.tcl`` places the partitions and the SRAMs, removes
rows and reports the result in its log.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 3,904 x 1,952 um (7.62 mm2), origin at the south-west corner
   * - core margin
     - 10.08 um at the west and east edges, 11.34 um at the south edge (10 um
       rounded up to whole sites and rows)
   * - partitions
     - 880 x 1,480 um each, in one row at y = 449.82 um (22.18 um below the
       north edge), from x = 132.48 um on a pitch of 919.68 um (channels of
       39.68 um)
   * - port buffer strip
     - two rows over the whole core width at y = 1,931.58 to 1,939.14 um,
       1.76 um above the partitions, holding the branch links' port buffers
       and their delay cells
   * - SRAM row
     - four SRAMs of 784.48 x 191.34 um at y = 253.26 um, 5.22 um below the
       partitions, bank ``h`` at x = 100.80 + ``h`` x 919.68 um
   * - gaps in the SRAM row
     - 135.20 um wide, the first from x = 885.28 to 1,020.48 um and each of
       the others 919.68 um further east, centred under the partition's south
       pins
   * - rows
     - 61 over the whole width (y = 11.34 to 238.14 um), one at y = 241.92 um
       without the SRAMs' width and about 10 um either side of each, 52 at
       the west end of the SRAM row (x = 10.08 to 90.72 um, y = 245.70 to
       438.48 um), one at its east end (x = 3,781.92 to 3,893.76 um,
       y = 438.48 um), and the strip's two

The positions are those of the floorplan's log and of the final DEF.

No rows lie beside the partitions, in the channels and side columns, nor in
the gaps of the SRAM row, because those areas carry the partitions' wires and
the TopMetal1 straps. The floorplan removes every row that overlaps a gap,
and with them all but the top row at the east end of the SRAM row. The early
estimate of 6.8 mm2 as placed, about 3,690 x 1,845 um, is superseded by the
synthesized top.

The block uses every layer from Metal1 to TopMetal2. Its abstract blocks all
of them over the whole die, so the chip routes no wire across the block and
reaches it only at its pins and straps.

Pins
====

Every signal pin is a 0.20 x 0.72 um rectangle on the die edge, 1,322 in all.
North and south pins lie on Metal2 and Metal4, west and east pins on Metal3
and Metal5. ``flow/prach_top/floorplan.tcl`` places them. The tables were read
from the final DEF, and the pin list of the hand-off, which gives every pin,
holds the same positions. A position is the pin's centre in um from the
south-west corner, along the edge (x on the north and south edges, y on the
west and east edges).

The north and south positions follow the partitions' own pins, and the gaps
in the SRAM row are centred under the partitions' south pins. A change to the
partition's pins therefore moves the top's pins.

North edge
----------

Each branch link enters straight above its partition. Every ``fe<b>_x`` pin
stands over the partition's ``fe_x`` pin, on the same layer, which holds for
all 172 north pins against the partition's abstract. The table gives branch 0.
The pins of branches 1, 2 and 3 lie 919.68, 1,839.36 and 2,759.04 um further
east.

.. list-table:: North edge, branch 0 (43 of 172 pins)
   :header-rows: 1

   * - Port
     - Dir
     - Pins
     - Layers
     - Position
   * - ``fe0_sc[9:0]``
     - in
     - 10
     - Metal2 and Metal4
     - 487.68 to 511.20
   * - ``fe0_rep[6:0]``
     - in
     - 7
     - Metal2
     - 510.72 to 556.32
   * - ``fe0_iq[23:0]``
     - in
     - 24
     - Metal2 and Metal4
     - 565.92 to 694.56
   * - ``fe0_valid``
     - in
     - 1
     - Metal2
     - 743.04
   * - ``fe0_ready``
     - out
     - 1
     - Metal2
     - 770.88

South edge
----------

Each partition's readout leaves within the 300 um that end at the east side
of the SRAM row's gap under that partition. The core clock and reset sit 5 to
35 um east of the gap under ``u_branch1``, and the profile input takes the
600 um east of them.

.. list-table:: South edge (709 pins)
   :header-rows: 1

   * - Port
     - Dir
     - Pins
     - Layers
     - Position
   * - ``corr_out0_data[127:0]``
     - out
     - 128
     - Metal2 and Metal4
     - 883.68 to 986.88
   * - ``corr_out0_first``
     - out
     - 1
     - Metal2
     - 892.80
   * - ``corr_out0_last``
     - out
     - 1
     - Metal2
     - 975.36
   * - ``corr_out0_sc[9:0]``
     - out
     - 10
     - Metal2 and Metal4
     - 977.28 to 990.24
   * - ``corr_out0_valid``
     - out
     - 1
     - Metal2
     - 1,003.68
   * - ``corr_out1_data[127:0]``
     - out
     - 128
     - Metal2 and Metal4
     - 1,807.68 to 1,920.48
   * - ``corr_out1_sc[9:0]``
     - out
     - 10
     - Metal2 and Metal4
     - 1,854.72 to 1,920.00
   * - ``corr_out1_valid``
     - out
     - 1
     - Metal2
     - 1,861.92
   * - ``corr_out1_first``
     - out
     - 1
     - Metal2
     - 1,892.16
   * - ``corr_out1_last``
     - out
     - 1
     - Metal2
     - 1,911.84
   * - ``clk_core``
     - in
     - 1
     - Metal2
     - 1,945.44
   * - ``rst_core_n``
     - in
     - 1
     - Metal4
     - 1,945.44
   * - ``corr_in_first``
     - in
     - 1
     - Metal2
     - 1,980.48
   * - ``corr_in_hyp[1:0]``
     - in
     - 2
     - Metal2 and Metal4
     - 1,980.48 to 1,980.96
   * - ``corr_in_lag[9:0]``
     - in
     - 10
     - Metal2 and Metal4
     - 1,980.96 to 1,983.36
   * - ``corr_in_last``
     - in
     - 1
     - Metal4
     - 1,983.36
   * - ``corr_in_valid``
     - in
     - 1
     - Metal2
     - 2,102.40
   * - ``corr_in_data[127:0]``
     - in
     - 128
     - Metal2 and Metal4
     - 2,549.76 to 2,580.00
   * - ``corr_out2_valid``
     - out
     - 1
     - Metal2
     - 2,580.48
   * - ``corr_out2_data[127:0]``
     - out
     - 128
     - Metal2 and Metal4
     - 2,738.88 to 2,842.56
   * - ``corr_out2_sc[9:0]``
     - out
     - 10
     - Metal2
     - 2,743.68 to 2,836.80
   * - ``corr_out2_last``
     - out
     - 1
     - Metal2
     - 2,802.72
   * - ``corr_out2_first``
     - out
     - 1
     - Metal2
     - 2,809.92
   * - ``corr_out3_valid``
     - out
     - 1
     - Metal2
     - 3,479.52
   * - ``corr_out3_data[127:0]``
     - out
     - 128
     - Metal2 and Metal4
     - 3,664.32 to 3,756.00
   * - ``corr_out3_sc[9:0]``
     - out
     - 10
     - Metal2 and Metal4
     - 3,682.08 to 3,756.96
   * - ``corr_out3_last``
     - out
     - 1
     - Metal4
     - 3,740.64
   * - ``corr_out3_first``
     - out
     - 1
     - Metal2
     - 3,750.72

West edge
---------

The APB, test, scan and JTAG pins lie between 36 and 139 um, below the
downlink input.

.. list-table:: West edge (252 pins)
   :header-rows: 1

   * - Port
     - Dir
     - Pins
     - Layers
     - Position
   * - ``apb_pready``
     - out
     - 1
     - Metal3
     - 36.54
   * - ``apb_paddr[11:0]``
     - in
     - 12
     - Metal3 and Metal5
     - 41.58 to 84.84
   * - ``apb_pwdata[31:0]``
     - in
     - 32
     - Metal3 and Metal5
     - 46.62 to 129.78
   * - ``apb_prdata[31:0]``
     - out
     - 32
     - Metal3 and Metal5
     - 58.80 to 101.22
   * - ``apb_presetn``
     - in
     - 1
     - Metal3
     - 75.18
   * - ``test_mode``
     - in
     - 1
     - Metal3
     - 78.54
   * - ``apb_penable``
     - in
     - 1
     - Metal3
     - 84.42
   * - ``apb_psel``
     - in
     - 1
     - Metal5
     - 84.42
   * - ``apb_pslverr``
     - out
     - 1
     - Metal3
     - 85.26
   * - ``apb_pwrite``
     - in
     - 1
     - Metal3
     - 91.14
   * - ``scan_out[15:0]``
     - out
     - 16
     - Metal3 and Metal5
     - 130.20 to 133.98
   * - ``test_clk``
     - in
     - 1
     - Metal5
     - 132.30
   * - ``test_phase``
     - out
     - 1
     - Metal3
     - 132.30
   * - ``jtag_trst_n``
     - in
     - 1
     - Metal5
     - 132.72
   * - ``scan_in[15:0]``
     - in
     - 16
     - Metal3 and Metal5
     - 133.98 to 137.34
   * - ``scan_en``
     - in
     - 1
     - Metal5
     - 137.34
   * - ``jtag_tdo``
     - out
     - 1
     - Metal5
     - 137.76
   * - ``jtag_tms``
     - in
     - 1
     - Metal3
     - 137.76
   * - ``apb_pclk``
     - in
     - 1
     - Metal5
     - 138.18
   * - ``jtag_tdi``
     - in
     - 1
     - Metal3
     - 138.18
   * - ``dl_in_data[127:0]``
     - in
     - 128
     - Metal3 and Metal5
     - 143.64 to 273.42
   * - ``dl_in_valid``
     - in
     - 1
     - Metal3
     - 239.82

East edge
---------

The detection pins lie between 88 and 139 um, below the downlink output.

.. list-table:: East edge (189 pins)
   :header-rows: 1

   * - Port
     - Dir
     - Pins
     - Layers
     - Position
   * - ``det_lag[9:0]``
     - out
     - 10
     - Metal3 and Metal5
     - 88.62 to 138.18
   * - ``det_peak[31:0]``
     - out
     - 32
     - Metal3 and Metal5
     - 95.76 to 137.76
   * - ``det_hyp[1:0]``
     - out
     - 2
     - Metal3
     - 112.14 to 126.42
   * - ``det_replay[7:0]``
     - out
     - 8
     - Metal3
     - 120.96 to 134.40
   * - ``det_valid``
     - out
     - 1
     - Metal3
     - 133.98
   * - ``det_ready``
     - in
     - 1
     - Metal5
     - 134.40
   * - ``det_zone[5:0]``
     - out
     - 6
     - Metal3 and Metal5
     - 134.82 to 135.66
   * - ``dl_out_data[127:0]``
     - out
     - 128
     - Metal3 and Metal5
     - 143.64 to 273.84
   * - ``dl_out_valid``
     - out
     - 1
     - Metal5
     - 238.98

Supply
======

Straps
------

The block's supply pins are its TopMetal2 straps, ``VDD`` and ``VSS``, 39 of
each. They run east-west across the whole die, over the partitions too, from
x = 10.08 to 3,893.76 um. The straps are set in ``flow/prach_top/pdn.tcl``,
and the figures below were read from the final DEF.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Width
     - Spacing
     - Pitch
     - Direction
   * - TopMetal2
     - ``VSS`` and ``VDD`` in turn
     - 15 um
     - 10 um
     - 50 um for each net
     - east-west
   * - TopMetal1
     - pairs of ``VSS`` and ``VDD``
     - 10 um
     - 10 um
     - 102.185 um (about a ninth of the partition pitch)
     - north-south

The lowest TopMetal2 strap is ``VSS`` at y = 5.84 to 20.84 um and the highest
is ``VDD`` at 1,930.84 to 1,945.84 um.

TopMetal1 holds one pair, ``VSS`` to the west, in every 102.185 um, from the
pair of the west margin (centres at x = 102.66 and 122.66 um) to that of the
east margin (3,781.32 and 3,801.32 um). One pair stands in each channel, 4.84
um from the partitions on either side. The pairs of the two margins and of
the channels run from the lowest to the highest TopMetal2 strap of their net.
The band's pairs stop below the partitions, their ``VDD`` straps at y = 445.84
um and their ``VSS`` straps at 436.26 um (420.84 um under the gaps of the SRAM
row), and each band ``VDD`` strap has a second piece over the port buffer
strip, from y = 1,933.10 um to the highest ``VDD`` strap. A further ``VSS``
strap, centred at x = 3,883.50 um, runs from the lowest to the highest
``VSS`` strap at the east edge, and a pair at x = 40.40 (``VDD``) and 60.92 um
(``VSS``) serves the rows at the west end of the SRAM row. Over the partitions
the partitions' own grid joins the TopMetal2 straps. TopMetal1 is not a supply
pin of the block.

TopMetal2 lines wider than 5 um that run side by side for more than 50 um must
be at least 5 um apart (the kit's TM2.bR). The top's straps keep 10 um
(``check-tm2`` on the final layout, 1,056 such pairs). This must also hold for
the chip's ring and taps where they meet the straps.

Taps
----

The block is fed from the chip's core ring at ten points a net, five on its
lowest and five on its highest TopMetal2 strap, at 1/10, 3/10, 5/10, 7/10 and
9/10 of the die width. The top's IR analysis takes these points as its only
sources, each at the full supply, and holds the drop of both levels together
to 1.6% (specification, section IR limit and its split). Any drop between the
ring and a tap therefore comes on top of the block's.
``flow/prach_top/pdn.tcl`` writes the points into its report ``taps.txt``.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres (y)
     - Tap positions (x)
   * - ``VDD``
     - 38.34 and 1,938.34 um
     - 390.40, 1,171.20, 1,952.00, 2,732.80 and 3,513.60 um
   * - ``VSS``
     - 13.34 and 1,913.34 um
     - 390.40, 1,171.20, 1,952.00, 2,732.80 and 3,513.60 um

The lowest ``VDD`` strap lies north of the lowest ``VSS`` strap, and the
highest ``VSS`` strap south of the highest ``VDD`` strap. The inner strap of
each pair can't be reached from outside the block on TopMetal2 without
crossing the outer one.

Static drop
-----------

In function, sign-off's IR check of each level on release 1.5's layouts, with
the workload's power per instance, gives (release runs):

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - ``VDD``
     - ``VSS``
   * - partition, fed at its 493 ``VDD`` and 540 ``VSS`` points
     - 46.74 mW
     - 0.186% at ``clkbuf_0_clk`` (813.4, 10.8)
     - 0.049% at the bank clock buffer of lane 0 (825.4, 7.9)
   * - top, fed at the ten taps per rail
     - 230.94 mW with the partitions
     - 0.780% at ``u_branch2`` (2,413.2, 1,189.0)
     - 0.436% at ``u_branch1`` (1,493.5, 1,188.8)

The top's run counts each partition with the power of the partition's own
run. The project's check of both levels added in function (``check-ir-flat``)
puts the partitions' supply terminals at the top's drop and adds each
partition's own: 0.866% ``VDD`` and 0.448% ``VSS`` at the worst partition
(``u_branch2`` and ``u_branch1``), against the limit of 1.6% at the workload's
power (2% at 1.25 times it), and 0.657% ``VDD`` at the top's own cells.
Release 1.3 gave 0.996%, 0.529% and 0.787% at 294.57 mW.

In shift, ``check-ir-shift`` on the final layouts of both levels uses an
estimate of the staggered shift (every flop and its logic at half the 25 MHz
shift rate, with every clock gate open, 19.1 mW a partition and 110.4 mW for
the whole block), against 2% split as 0.75% for the partition and 1.25% for
the top (release run of the top):

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition's own
     - Top, at the worst partition
     - Both added
     - Worst place at the top
   * - ``VDD``
     - 0.068%
     - 0.280%
     - 0.348%
     - ``u_branch2`` at (2,413.2, 1,189.0), 0.280%
   * - ``VSS``
     - 0.025%
     - 0.170%
     - 0.195%
     - an output buffer at (11.1, 132.5), 0.172%

The SRAMs' currents come from their Liberty and their grid from the LEF
abstract, so every figure that includes them is an estimate.

Timing environment
==================

Clocks
------

The three primary clocks are asynchronous to each other. The five shift clocks
are made inside the block from ``test_clk`` and need nothing from the chip.
In ``shift`` and ``capture`` they replace ``clk_core`` and ``apb_pclk`` at
every register (Test access).

.. list-table::
   :header-rows: 1

   * - Port
     - Clock (SDC)
     - Period
     - Frequency
     - Drives
   * - ``clk_core``
     - ``clk_core``
     - 7.84 ns
     - 127.5 MHz
     - the datapath, the BIST and the partitions
   * - ``apb_pclk``
     - ``clk_apb``
     - 20 ns
     - 50 MHz
     - the APB registers
   * - ``test_clk``
     - ``test_clk``
     - 10 ns
     - 100 MHz
     - the TAP and the shift clock generator, which divides it by 4

Every clock has 0.24 ns of setup and 0.05 ns of hold uncertainty
(``constraints/prach_top/clocks.sdc``). The partitions' insertion delay, from
their ``clk`` pin to their registers, is budgeted at 1.2 ns at the slow corner
(specification, section Partition clock insertion). The partition of release
1.2 measures 1.257 ns at slow, 0.827 ns at typical and 0.578 ns at fast, as
the mean of its registers by its sign-off run, so it misses the budget by
57 ps.

The top's clock tree stage delays the core tree at its root, behind the clock
multiplexer, until the mean arrival at the top's own registers meets the
partitions' registers (their ``clk`` pins plus their views' insertion) at the
slow corner (specification, section Band insertion), and after global route
``flow/prach_top/groute.tcl`` puts delay cells ahead of the buffer that drives
a partition's ``clk`` pin where its registers are still early. Both show in
the top's sign-off paths: three ``core_clock_delay`` buffers after
``u_clock_core.u_mux``, and five ``partition_clock_delay_u_branch0`` buffers
ahead of ``u_branch0``'s pin. In those paths at slow, where the partitions are
capture clocks with the early derate, the ``clk`` pins of ``u_branch0``,
``u_branch1`` and ``u_branch3`` clock 1.553, 1.580 and 1.567 ns after the
``clk_core`` pin. ``u_branch2``'s pin is on no reported path.

The top's sign-off gives the arrival at the top's own register clock pins,
from the block's clock pin, in each session:

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - Registers
     - slow
     - typ
     - fast
   * - ``clk_core``, ``func``
     - 5,803
     - 2.893 to 3.065 ns, mean 2.952 ns
     - 1.842 to 1.948 ns, mean 1.878 ns
     - 1.250 to 1.333 ns, mean 1.286 ns
   * - ``clk_apb``, ``func``
     - 435
     - 1.705 to 1.785 ns, mean 1.726 ns
     - 1.126 to 1.181 ns, mean 1.140 ns
     - 0.788 to 0.827 ns, mean 0.797 ns
   * - ``test_clk``, ``func``
     - 83
     - 0.911 to 0.975 ns, mean 0.954 ns
     - 0.578 to 0.604 ns, mean 0.592 ns
     - 0.374 to 0.417 ns, mean 0.386 ns
   * - ``shift_clk_top``, ``shift``
     - 6,238
     - 2.468 to 3.598 ns, mean 3.415 ns
     - 1.571 to 2.275 ns, mean 2.162 ns
     - 1.056 to 1.531 ns, mean 1.455 ns

Sign-off reports a clock latency of 3.415 ns and a clock skew of 1.130 ns,
both of ``shift_clk_top`` at slow, whose earliest registers are the APB
registers. The worst clock pin transition at typical is 82.4 ps, against
150 ps. ``check-clockslew`` on the final layout reads at most 0.117 ns on any
pin of the clock network in every mode at slow and 0.062 ns at fast, against
the constraints' 0.5 ns.

Resets
------

All three resets are active low, asserted asynchronously and released through
a synchronizer on the second rising edge of their own clock after the pin
rises. The clocks must run during a reset. In ``shift`` and ``capture`` the
synchronizers are bypassed and the pins reach the registers directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum asserted length
     - Bound on the pin's path
   * - ``rst_core_n``
     - ``clk_core``
     - 4 cycles (31.4 ns), and in ``shift`` and ``capture`` across at least
       one rising edge of ``shift_clk_top`` (more than 40 ns)
     - 7.84 ns to the synchronizer in ``func`` and ``bist``, 20 ns to every
       register in ``shift`` and ``capture``
   * - ``apb_presetn``
     - ``apb_pclk``
     - 4 cycles (80 ns)
     - as ``rst_core_n``
   * - ``jtag_trst_n``
     - ``test_clk``
     - 4 cycles (40 ns)
     - 10 ns in every mode

The lengths, and the behaviour at the ports during and after each reset, are
given in the interface reference, section Reset behaviour at the ports. The
bounds are maximum delays from the pin with no hold check
(``constraints/prach_top/crossings.sdc``).

Drivers and loads
-----------------

The block's budgets assume the environment below at every port
(``constraints/prach_top/environment.sdc``). The timing views are written
without the driving cell, so the chip's own driver is timed at its port.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - driver of every input
     - ``sg13g2_buf_4``, pin ``X``
   * - load on every output
     - 10 fF
   * - largest fanout
     - 8
   * - largest transition
     - 1.0 ns on data pins, 0.5 ns on every pin of a clock path, in every
       mode
   * - derate on cell and net delays
     - 0.95 early, 1.05 late

Sign-off's electrical check of the top passes in every mode at every corner
(worst data transition 0.969 ns at slow, on ``max_length15104/A``).

Inside the block, the partition's own constraints load each of its outputs
with 0.1 pF, the top's wire to its first buffer and that buffer's input. Each
of the partition's 164 outputs is therefore driven by a ``sg13g2_buf_2`` (the
partition's final netlist).

External delays
---------------

The budgets split each path that crosses a port into the block's share and the
chip's share. The delays below are the chip's share, counted from the mean
clock arrival at the block's registers
(``constraints/prach_top/interfaces.sdc``). The written constraints of the
hand-off name a register's clock pin as the reference for that arrival.
Minimum delays are 0 in ``func`` and ``bist``. The derivation of the ``func``
figures is in the specification, section Port budgets.

.. list-table:: ``func`` and ``bist``
   :header-rows: 1

   * - Ports
     - Clock
     - Input (max)
     - Output (max)
   * - ``fe<b>_valid``, ``fe<b>_iq``, ``fe<b>_sc``, ``fe<b>_rep``,
       ``fe<b>_ready``
     - ``clk_core``
     - 3.1 ns
     - 3.1 ns
   * - ``corr_out<b>_*``, ``corr_in_*``
     - ``clk_core``
     - 3.5 ns
     - 3.5 ns
   * - ``det_*``
     - ``clk_core``
     - 3.9 ns
     - 3.9 ns
   * - ``dl_in_*``, ``dl_out_*``
     - ``clk_core``
     - 3.9 ns
     - 3.9 ns
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - 3.9 ns
     - 3.9 ns
   * - ``apb_*`` except ``apb_pclk`` and ``apb_presetn``
     - ``clk_apb``
     - 8.0 ns
     - 8.0 ns

.. list-table:: every mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input (max)
     - Output (max)
   * - ``jtag_tms``, ``jtag_tdi``
     - ``test_clk``
     - 4.0 ns
     -
   * - ``jtag_tdo``
     - ``test_clk``
     -
     - 2.0 ns
   * - ``test_phase``
     - ``test_clk``
     -
     - 4.0 ns

.. list-table:: ``shift`` and ``capture``
   :header-rows: 1

   * - Ports
     - Reference
     - Input (min to max)
     - Output (min to max)
   * - ``fe<b>_*``
     - ``shift_clk_b<b>_tester``, a virtual clock with the group's waveform
       at the ``test_clk`` pin
     - 4.5 to 5.5 ns
     - 4.5 to 5.5 ns
   * - ``scan_in``, ``scan_out`` and every other functional port
     - ``shift_clk_top``, its registers' mean arrival
     - 1.5 to 4.5 ns
     - 5.5 to 8.5 ns
   * - ``scan_en``, in ``capture`` only
     - ``shift_clk_b0_scan_en``, a virtual clock with ``u_branch0``'s
       waveform
     - 4.5 to 5.5 ns
     -

The ``shift`` and ``capture`` delays state the tester protocol of the
interface reference, section Scan: each input changes 5 ns after its group's
edge and each output is strobed 5 ns before the group's next edge, within
0.5 ns. The branch links count from the group's edge at the ``test_clk`` pin,
so that their launch carries no delay of the shift clock generator and the
tree to the partition's registers counts at every corner. The top group's
ports take the bounds of the protocol over its registers' arrival of 1.0 to
3.0 ns after the edge, and a timing session of one corner takes the
protocol's own figure where that corner's arrival lies outside the range
(specification, section Tester protocol).

``scan_en`` changes between the last shift edge and the capture edges, and
back, 5 ns after ``u_branch0``'s edge. ``capture`` times it as an input of
every group, with hold against each group's edge before the change and setup
against its next edge. Its budget counts from the top's registers, so a
session of one corner widens it to the top group's bounds of 1.5 to 4.5 ns
after their mean arrival where that is wider than the protocol.

At slow the top's registers clock 3.415 ns after the edge, outside the range.
Sign-off's session of the slow corner therefore times the top group's inputs
from 1.085 ns and its outputs to 8.915 ns, and ``scan_en`` from 4.5 to
7.915 ns. At fast it times ``scan_en`` from 2.955 to 5.955 ns. The written
constraints of the hand-off keep the figures of the table (Views).

``scan_in`` and ``scan_out`` carry nothing in ``func`` and ``bist`` and are
held to the feedthrough's budget there rather than cut. ``test_mode`` is held
by case analysis in every mode, and ``scan_en`` in every mode but
``capture``. The only paths from pin to pin run from ``apb_psel`` and
``apb_penable`` to ``apb_pslverr`` and are budgeted at 8.0 ns on each side.

Test access
===========

Modes
-----

Two static pins select the mode, and the chip holds both at 0 in function.
When they may change is given in the interface reference, section Scan.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks that reach the registers
   * - ``func``
     - 0
     - 0
     - ``clk_core``, ``apb_pclk``, ``test_clk``
   * - ``bist``
     - 0
     - 0
     - as ``func``, with the SRAMs on their BIST ports
   * - ``shift``
     - 1
     - 1
     - the five shift clocks and ``test_clk``
   * - ``capture``
     - 1
     - 0, changed from and back to 1 around the capture edges
     - the five shift clocks and ``test_clk``

In ``shift`` and ``capture`` the clock multiplexers at the roots of the trees
pass the shift clocks, so ``clk_core`` and ``apb_pclk`` reach no register.

JTAG and memory BIST
--------------------

The block has its own IEEE 1149.1 TAP on ``jtag_*`` and ``test_clk``. The
memory BIST of all 20 SRAMs is started and read through its ``MBIST``
instruction (0b1000, a 24-bit data register), and the result can also be read
over APB in ``STATUS`` (0x040) and ``BIST_FAIL`` (0x054). The data register,
the run and the rules for a run beside traffic are in the interface
reference, section JTAG and memory BIST.

A run needs ``test_mode`` at 0, the core out of reset and ``clk_core``
running. It tests every bank with March C- over its 512 words, with
backgrounds all 0 and all 1, all banks in parallel. With the datapath idle it
takes 5,147 core cycles (40.4 us) from the request to done, and
``fe<b>_ready`` is 0 throughout. A request waits for every replay in progress
and its profiles, so a front end that never pauses delays the run. The record
FIFO is held in bank 19. A run discards the records waiting in that bank and
counts them in ``records_dropped``, and keeps the two output entries. The
hand-off's BIST description gives these figures from the final netlists.

.. list-table::
   :header-rows: 1

   * - Bank
     - Instance
     - SRAM
   * - 4b + h (0 to 15)
     - ``u_branch<b>/g_lane[h].u_lane.u_bank.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 512 x 64
   * - 16 + h (16 to 18)
     - ``g_hypothesis[h].g_compare.u_accumulator.u_bank.u_macro``
     - as above
   * - 19
     - ``g_hypothesis[3].g_last.u_accumulator.u_bank.u_macro``, with the record
       FIFO in words 448 to 511
     - as above

The bank number is the bit of ``BIST_FAIL`` and, plus 3, of the MBIST data
register. Whether the TAP gets pins of its own on the chip or joins the chip's
JTAG chain is not decided.

Scan
----

Scan is full scan in five stagger groups, the top and each partition, each
shifting on its own phase of ``test_clk`` divided by 4 (25 MHz). Sixteen
chains run from ``scan_in[i]`` to ``scan_out[i]``, each through the groups in
the order ``u_branch0``, ``u_branch1``, ``u_branch2``, ``u_branch3``, top.
Every hand-over between groups goes from a later edge to an earlier one and is
captured in the next tester cycle, which leaves 35 ns of setup and 5 ns of
hold, less the groups' clock delays.

.. list-table::
   :header-rows: 1

   * - Group
     - Shift clock
     - Edge after the top's
     - Edge in the tester cycle
     - Flops a chain
   * - ``u_branch0``
     - ``shift_clk_b0``
     - 20 ns
     - 30 ns
     - 194 or 195
   * - ``u_branch1``
     - ``shift_clk_b1``
     - 15 ns
     - 25 ns
     - 194 or 195
   * - ``u_branch2``
     - ``shift_clk_b2``
     - 10 ns
     - 20 ns
     - 194 or 195
   * - ``u_branch3``
     - ``shift_clk_b3``
     - 5 ns
     - 15 ns
     - 194 or 195
   * - top
     - ``shift_clk_top``
     - 0 ns
     - 10 ns
     - 389 or 390

The tester cycle of 40 ns starts at the ``test_clk`` rising edge at which
``test_phase`` rises, 10 ns before the top's shift edge. The edges are those
at the ``test_clk`` pin. The scan description takes the top's registers and
the partitions' clock pins to clock 1.0 to 3.0 ns after the edge, and a
partition's registers at most 1.5 ns after its pin. On release 1.2's top at
slow the top's registers clock 2.47 to 3.60 ns after it (mean 3.415 ns, the
top's sign-off), and the constraints take the protocol's own figures there
(External delays). Each input changes 5 ns after the edge of the group that
takes it, and ``scan_in`` changes with the top group's inputs, 5 ns after the
top's edge. Each output is strobed 5 ns before the next edge of the group that
launches it. Both hold within 0.5 ns. The interface reference, section Scan,
gives the times, and the scan description in the hand-off gives them port by
port.

Before the first pattern ``test_mode`` is set to 1 and ``jtag_trst_n`` is held
low for at least 4 ``test_clk`` cycles. The first top shift edge is the fourth
``test_clk`` rising edge after the release. While patterns run,
``jtag_trst_n``, ``rst_core_n`` and ``apb_presetn`` stay high and
``jtag_tms`` stays at 1, so that the TAP remains in Test-Logic-Reset and the
BIST request stays 0. A reset pin changes only while the shift clocks are
still.

The chains hold 1,165 to 1,170 flops each in release 1.2's final layout (194
or 195 in each partition and 389 or 390 in the top): fourteen chains of 1,170
and two of 1,165. In release 1.3 the two new registers lengthen the last two
to 1,166. The counts come from the hand-off's scan description of the final
netlists, and the shift simulation of the top measured every chain at its
described length.

In capture (``scan_en`` = 0) the five groups clock in one 40 ns period, and
each group captures from the state that the groups before it left. The
patterns are generated for five ordered events:

#. top, on ``shift_clk_top``
#. ``u_branch3``, on ``shift_clk_b3``
#. ``u_branch2``, on ``shift_clk_b2``
#. ``u_branch1``, on ``shift_clk_b1``
#. ``u_branch0``, on ``shift_clk_b0``

The reasons for this order are given in the specification, section Capture.

Views
=====

``make handoff LEVEL=prach_top`` and ``make handoff LEVEL=prach_branch``
collect each level's views into ``build/handoff/<level>/``. The hand-off takes
the layout that the flow left and reruns no stage. The top's netlist and
parasitics stop at the partitions, so the chip takes the partition's views
too wherever it reads the netlist or the parasitics flat. The files of
release 1.2 and their checksums are listed in run record Hand-off, section
Release 1.2. ``make eco-handoff`` writes release 1.3's top the same way into
``build/handoff/prach_top_eco/`` (section Release 1.3 of that record).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``<level>.gds``
     - layout, with the SRAMs' and the partitions' layouts merged
   * - ``<level>.lef``
     - abstract with the pins and supply straps, every layer blocked
   * - ``<level>.v``
     - netlist of the last stage
   * - ``<level>_<corner>.lib``
     - timing model of one corner, from the ``func`` constraints
   * - ``<level>_<corner>.spef``
     - extracted parasitics of one corner
   * - ``<level>_<mode>_<corner>.sdc``
     - constraints of one mode at the slow or fast corner, written by the
       timer from the sources in a session of that corner
   * - ``constraints/``
     - the constraint sources of every mode
   * - ``<level>_pins.csv``
     - every pin with its direction, edge, layer and centre
   * - ``<level>_scan.json``
     - scan description: the chains cell by cell, the groups and their edges,
       the hand-overs, the capture order and the tester's times for every port
   * - ``<level>_bist.json``
     - memory BIST description: the banks with their instances and sizes, and
       at the top the algorithm, the run's length, its JTAG and APB access and
       its effect on the record FIFO
   * - ``sources.md5``
     - sums of the database and of the files that the views were written from
   * - ``manifest.md5``
     - sums of every file above, checked with ``md5sum -c``

``scripts/scan_description.py`` and ``scripts/bist_description.py`` write the
two descriptions from the handed-over netlist and the partition's final
netlist, the BIST description also from the RTL's constants and the
specification's march. At the partition level the scan description gives the
times of each port from the partition's own edge at each of its four places,
and the BIST description gives only its four banks, its BIST ports and the
compare.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 times the extraction
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - as extracted
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88 times the extraction

The parasitics are the last stage's extraction, with the platform's rules and
sign-off's via resistances, which sign-off takes as typical. The slow and fast
SPEF files differ from it only in the capacitance unit of their header, which
every reader applies, and resistance stays as extracted. Each timing model is
written in a session of its own from its own corner's SPEF, because with
several corners loaded every view takes the slow clock-to-output: the
partition's by the flow's abstract step, the top's by the hand-off with the
partition's model of the same corner.

The written constraints are plain SDC, while the sources take the mean clock
arrival from the sign-off command's ``sdc.tcl``. Each file is written in a
session of one corner, so it names for each clock the register nearest that
corner's mean arrival and carries that corner's test-mode figures, as
sign-off reads them: ``scan_en`` changes 4.5 to 7.916 ns after
``u_branch0``'s edge at slow and 2.956 to 5.956 ns at fast, and the top
group's ports take the protocol's own figures at slow, where the top's
registers clock 3.415 ns after the edge (External delays). No file is written
for the typical corner.

``make handoff-timing LEVEL=prach_top`` times the top from the handed-over
files alone, as the chip would: the kit's views, the partition's LEF and
Liberty, and the top's netlist, SPEF and written constraints, in one router
session for each mode at the slow and fast corners
(``scripts/integration_timing.tcl``). ``scripts/integration_compare.py`` sets
the worst setup and hold slack beside the figures of the top's sign-off report
and marks every difference over 20 ps, in
``build/handoff/prach_top/timing/timing.rst``. On release 1.2 every slack is
positive, within 8 ps of sign-off at slow, and up to 24 ps worse at fast,
where the router's timer takes the reference register of an output budget at
its early arrival and sign-off's timer at its late one. Read in sign-off's
timer, a first trial's files gave sign-off's worst slacks within 3.6 ps (run
record Integration timing from the hand-off).

Runs behind the hand-off
========================

The hand-off, the project's checks and the netlist simulations below ran on
the final layouts of release 1.2. Release 1.4's and release 1.5's are in the
run records Releases and Hand-off, sections Release 1.4 and Release 1.5, and
in the sections Release 1.4 and Release 1.5 above. Every simulation runs the cells without delays.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Record or report
   * - ``make handoff LEVEL=prach_branch``
     - 28 files and the manifest
     - Hand-off, section Release 1.2
   * - ``make handoff LEVEL=prach_top``
     - 29 files and the manifest
     - as above
   * - ``make handoff-timing LEVEL=prach_top``
     - every slack positive in every mode at both corners, four setup
       differences over 20 ps at fast
     - Integration timing from the hand-off
   * - release run of the partition
     - SIGNOFF PASS, 30 checks; hold cells 1.823%; shift through its 16 chains
       passes
     - Releases, section Release 1.2
   * - release run of the top
     - SIGNOFF PASS, 31 checks
     - as above
   * - scan shift through the 16 chains at the top
     - SHIFT PASS, every chain at its described length
     - the top's sign-off run
   * - memory BIST of the 20 banks, clean and with a stuck bit in bank 9
     - BIST PASS, bank 9 alone failing
     - as above
   * - capture at the top, five ordered events
     - CAPTURE PASS
     - as above
   * - control outputs after reset, four states
     - XCHECK PASS
     - as above
   * - hold cells at the top
     - 1.638% of the cell area, against 2%
     - as above
   * - clock-path transition at the top, every mode at both corners
     - at most 0.117 ns, against 0.5 ns
     - as above
   * - channels and TopMetal2 spacing at the top
     - pass (39.68 um channels, straps 10 um apart)
     - as above
   * - static drop in shift, both levels added (estimate)
     - 0.361% ``VDD``, 0.204% ``VSS``
     - as above
   * - static drop in function, both levels added
     - 0.996% ``VDD``, 0.529% ``VSS``
     - as above
   * - flat timing of both levels, on both levels' extraction
     - every mode passes at both corners; function and BIST setup +0.107 ns
       at slow, hold +0.055 ns at fast; shift and capture setup +1.373 ns,
       hold +0.109 ns
     - as above

Open items
==========

- The partition's clock insertion is 1.331 ns at slow in release 1.4 and
  1.5 (1.257 ns in release 1.2 and 1.3), against the 1.2 ns budget.
- How the chip's ring reaches the inner strap of each TopMetal2 pair at the
  taps is not decided.
- Whether the TAP joins the chip's JTAG chain or gets pins of its own on the
  chip is not decided.
- The top's timing models leave out the exceptions that name ``-to`` or
  ``-through`` (among them the clock crossings), so they can be tighter than
  the constraints on the paths that these exceptions cover. This was seen on
  release 1.0's models and not checked again on release 1.2's.

The partition's timing models now take each corner's own extraction, one
corner a session, as the top's do.
