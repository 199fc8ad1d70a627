Top global route
================

The top was taken through global routing after the clock tree, on the outline of 3942 x 1971 um
with the partitions as macros (views from the partition's clock-tree database, as in the clock
tree record). Before routing, each partition input and each gate that a partition drives got an
``sg13g2_antennanp`` beside it (1,275 diodes), because the partition's abstract has no antenna
values. Setup was then repaired on global-route parasitics, hold with a margin of 0.1 ns, and
antennas with diodes. No run reached detailed routing: every one overflowed.

Run 1: a quarter of the die over capacity
-----------------------------------------

::

  [WARNING GRT-9012] 23% of the die asks for more than detailed routing can fill, up to 3736% near (129.6, 432.0) um.

The congestion report was summed in cells of 200 x 100 um. Its worst places are:

* the passage between the die's west edge and the west end of the SRAM row (x 10 to 135, y 276
  to 467). The partitions block every layer up to TopMetal1 and the SRAMs Metal1 to Metal4, so
  the logic in the west side column (1,878 cells of the peak detector and 2,124 unnamed ones) joins
  the band through this passage alone;
* the band under the test access region (x 600 to 800) and under the profile region
  (x 2200 to 2400), where the regions pack the configuration shadow, the APB registers, the
  profile input and the eight squarers of the power combiner into boxes of 600 x 180 and
  700 x 140 um. The nets there are the configuration buses to the partitions (``cfg_step``),
  the BIST fail bits, the squarers and the feedthrough's middle stage.

Global-route adjustments did not change this: with 0.15 on every layer 24% of the die was over,
and with 0.3 on Metal2 and 0.2 on Metal3 23%.

Run 2: test access in the west column
-------------------------------------

The test access logic was given the west side column as its region, with the APB, JTAG, test
and scan pins beside it, the detection pins beside the record FIFO in the east column, and the
feedthrough pins in the band. The passage beside the SRAM row then carried the test logic's
buses and became worse (24% and 26% of the die, up to 4925% near (129.6, 432.0)). The pins and
the region were put back.

Run 3: routability-driven placement
-----------------------------------

The second global placement was made routability-driven. The first global route fell to 19% of
the die over, but the repairs that followed raised it to 23% again, and setup fell from -1.401 to
-1.937 ns. The option was taken out again.

Run 4: without the profile and test access regions
--------------------------------------------------

Without the two regions the overflow summed over the report fell by a third (226,427 to 145,147
tracks), the band's west end and middle cleared, and the peak moved to the SRAM row near gap 2
(1700% near (2707.2, 273.6)). Setup at the clock tree was met. At global route, though, the
record FIFO's read multiplexer, whose 64 entries spread over the east band and the east column,
was routed round the congestion, and its nets reached 0.4 to 0.5 pF::

  1     0.506    6.494    5.365   14.922 ^ _51708_/Y (sg13g2_a22oi_1)
  1     0.400    7.247    8.338   23.260 v _51709_/Y (sg13g2_nand4_1)
                                    -14.914   slack (VIOLATED)

===========================  ===========  ===========  ===========  ===========
figure                       run 1        run 2        run 3        run 4
===========================  ===========  ===========  ===========  ===========
die over capacity (first)    23%          24%          19%          27%
peak (first global route)    3736%        4925%        3802%        1700%
overflow summed (tracks)     228,563                   (not kept)   145,147
worst setup after repair     -1.498       (stopped)    -1.937       -14.914
TNS (ns)                     -125.44                   -277.66      -651.89
worst hold, fast (ns)        -0.297                    -0.070       -0.351
cells                        57,249                    60,384       55,591
cell area (um2)              1,227,592                 1,258,618    1,211,208
row utilization              76.2%                     78.1%        75.2%
===========================  ===========  ===========  ===========  ===========

Run 1 here used the clock tree of run 1 in the clock tree record. The summed overflow of run 1's
setup with the shift-mode scan repair of the clock stage was 226,427 tracks (21% of the die, setup
-1.401 ns, TNS -139.93 ns, hold -0.127 ns, 57,512 cells).

Run 5: no diodes on the branch links
------------------------------------

In run 4 the first global route still showed east-west overflow along the north edge, on the
branch links (``fe2_iq[0]`` and its neighbours in 181 crowded gcells each). Each link had a diode
from the edge protection::

  - fe2_iq[0] ( PIN fe2_iq[0] ) ( u_branch2 fe_iq[0] ) ( partition_antenna_877 A ) + USE SIGNAL ;

No rows lie north of the partitions, so the diodes were legalized into the channels and drew
every link along the 10 um margin. The links run a few microns from the north ports into the
partitions and now get no diode; the port buffers had been taken out of them before, and their
ports placed straight above the partition pins. The overflow fell to 12% of the die (11% after
repair), summed 89,706 tracks (east-west 14,820), and setup at global route to -1.414 ns with a
TNS of -24.01 ns. What is left lies in the two side columns and at the passages beside the SRAM
row's ends (peak 864% near (129.6, 432.0)).

Run 6: the west column's upper part closed
------------------------------------------

A placement blockage kept cells out of the west side column more than 500 um above the partitions'
south edge, so that fewer cells would need the passage. They went into the band instead, and the
first global route got worse (18% of the die, summed 116,642 tracks, peak 1377% near gap 2). The
blockage was taken out.

Run 7: branch links kept from repair
------------------------------------

After run 5 the north edge still carried east-west overflow over partition 3 (``fe3_iq``,
``fe3_sc`` and ``fe3_rep`` in 1,041 crowded gcells), now from hold buffers that the function-mode
repair put on those links and legalized into a channel. The link nets are now marked do-not-touch
after their port buffers come out. The first global route was 11% (summed 89,919 tracks, east-west
12,143), and 12% after repair, with setup at -2.870 ns, as the detours round the side columns
moved.

Run 8: the partition's routed views
-----------------------------------

The partition's views from its routed database (insertion 0.96 to 0.99 ns at slow, against 1.36
to 1.41 from its clock tree) and its new abstract replaced the earlier ones. The tree builder
balanced the partitions to within -0.08 and +0.07 ns of the top's registers (mean 2.815 ns, two
delay cells of trim at the core root), and the SRAM clocks lead by 0.57 to 0.80 ns. Setup after
the tree was +0.013 ns and hold +0.100 ns. The first global route left 9% of the die over (summed
78,201 tracks, east-west 8,428), and 9% after repair, with setup -1.434 ns, TNS -44.97 ns and
hold -0.612 ns at global route.

Run 9: the record FIFO in the side columns
------------------------------------------

The record FIFO and the logic of its own cone (7,628 instances) were given both side columns as
one region, lifted after the second global placement so that repair and clock buffers could stand
anywhere. The first global route fell to 61,692 tracks (9% of the die), but the FIFO's write
enables now ran from the band to entries up to 1.4 mm up the columns, setup after the tree fell
to -1.415 ns at its clock gates (``u_record_fifo.g_entry[63].u_gate.u_cell/GATE``), and repair at
global route added 3,700 cells and brought the overflow back to 11% (setup -2.841 ns). Run 8's
placement was kept.

Outline trial
-------------

To size the problem for the outline, the flow of run 5 was run once in a scratch copy on a die of
4200 x 2100 um (the same 2:1 shape, partitions and SRAM row moved by the flow's own rules). The
first global route then left 4% of the die over (summed 31,982 tracks, peak 389% at the north
edge over partition 3), and setup at global route was -2.990 ns. The trial is not part of the
flow: the outline is fixed.

===========================  ==========  ==========  ==========  ==========  ==========
figure                       run 5       run 7       run 8       run 9       outline
===========================  ==========  ==========  ==========  ==========  ==========
die over capacity (first)    12%         11%         9%          9%          4%
die over after repair        11%         12%         9%          11%         4%
overflow summed (first)      89,706      89,919      78,201      61,692      31,982
worst setup after repair     -1.414      -2.870      -1.434      -2.841      -2.990
TNS (ns)                     -24.01      -91.86      -44.97      -203.41     -25.97
worst hold, fast (ns)        -0.254      -0.305      -0.612      -0.203      +0.100
cells                        56,066      56,398      55,296      59,625      54,156
cell area (um2)              1,215,946   1,221,490   1,204,805   1,268,418   1,176,051
row utilization              75.5%       75.8%       74.8%       78.7%       44.4%
===========================  ==========  ==========  ==========  ==========  ==========

Diagnosis
---------

The top's own cells (1.2 mm2 after the tree) fill 75% of its rows, and a third of those rows lie
in the side columns beside the partitions, which reach the band only through the two passages at
the ends of the SRAM row. The band itself is 256 um high, and in run 1 most of the overflow was
east-west (131,733 of 228,563 tracks), on Metal3 and Metal5 along the spine. Runs 4, 5 and 7
took the overflow from 23% to 11% of the die by removing causes in the flow (packed regions,
diodes and hold buffers on the branch links), and the partition's routed abstract to 9% (run 8).
What is left, about 70,000 tracks, is north-south in the side columns and their passages. A die 7% wider and taller still left 4%, so the outline
alone does not close it either. The largest user of the side columns is the record FIFO: 64
entries of flops, 243,000 um2 in its named cells alone, whose read multiplexer gathers entries
spread over the east column. Not checked: detailed routing, antennas after routing, and the other
modes at global route.
