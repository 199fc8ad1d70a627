Top: outline, global route and first routed sign-off
=====================================================

The record FIFO and the zone search moved into the hypothesis banks (specification, Compare
chain and Record FIFO), and the top was synthesized again: 27,912 standard cells of its own
(5,980 registers, 494,569 um2), against the 28,000 planned. With scan flops the cells take
581,500 um2. The flow then took the top from the floorplan to detailed routing in every run
below, each in 1 to 2 minutes on 8 threads.

Outline
-------

The outline keeps the partitions' row, the 39.68 um channels and the SRAM row, and gives the
band whatever height brings the cells to 63% of the rows that may hold cells. Rows beside the
partitions (side columns and channels) and in the gaps of the SRAM row hold none (below), so the
die grew in steps of one row until the floorplan's report read 62.5%::

   die 3904.00 x 1952.00, partitions from x 128.64 on a pitch of 919.68 (channel 39.68),
   SRAM row at y 253.26, gap 135.20
   row_util_pct 62.5

The side columns are 118 um wide at this outline. They carry the TopMetal1 pairs that feed the
partitions and the feedthrough's pins, and no cells, because cells there were the cause of the
overflow in the previous outline (prach_top_groute.rst).

Global route
------------

===================================  ===============  ===============  ===============
figure                               run A            run B            run C
===================================  ===============  ===============  ===============
die                                  3840 x 1920      3904 x 1952      3904 x 1952
rows in the SRAM row's gaps          yes              no               no
band straps per 102 um of TopMetal1  3 pairs          1 pair           1 pair
accumulator regions                  whole unit       whole unit       read data only
congested gcells listed              18,942           7,478            447
edges over raw capacity              10,012           not read         none
setup at global route (ns)           +0.395           +0.330           +0.787
===================================  ===============  ===============  ===============

Run A overflowed 8% of the die, up to 1436% at (2664, 230), the pin edge of bank 2. The summed
overflow by 200 x 40 um bins showed vertical overflow in every gap of the SRAM row, where each
partition's 274 south pins come down (up to 1,861 tracks a bin at y 240), and horizontal
overflow along the whole band. Gcells in the gaps had 0 to 23 vertical tracks, against a usage
of 25 to 40. Two causes were found. Cells placed in the gaps used the tracks that the
partitions' wires need. Each TopMetal1 strap in the band has via stacks down to every Metal1
rail, which block Metal2 to Metal5 under it, and the band had three pairs (44 um of strap) in
every 102 um. Run B takes the rows out of the gaps and keeps one pair of straps per 102 um,
which the partitions need. The rails then run at most 51 um to a strap, which adds well under
0.1% of drop by estimate (IR is measured by sign-off, below).

Run B left vertical overflow along a line at y 115 to 165 over the whole width (up to 743
tracks a bin), at the lower edge of the accumulator regions. In a flat netlist a region can only
name a unit's registers, so each accumulator's logic was placed below its region and every
wire between them crossed that edge. Run C keeps regions only for the banks' read data
registers, the correlation outputs and the feedthrough stages, sized by query to 60% of their
rows. Its global route leaves no gcell edge over its raw capacity (652 over the capacity kept
in reserve for detailed routing), and detailed routing ends with 0 violations.

Sign-off timing
---------------

The first routed sign-off (--only slack,electrical) failed setup in func and bist by 0.076 ns
on u_mbist_controller.bist_wen to u_branch3/bist_wen, a 3.3 mm net strung with buf_1 repair
cells whose slew reached 1.2 ns, and slew on reset pins behind another buf_1 (4.8 ns). The
router's own timing read +0.42 ns on the same database. Three differences were found and fixed:

* Sign-off times the slow corner with the kit's maximum RC and fast with the minimum, about 11%
  from nominal. The flow's corners now use the same scale.
* The top's tree reached its registers 0.6 to 0.8 ns later on its routed wires than the
  placement estimate at the tree's build, while the partitions' clock pins moved 0.1 ns, so
  every path from the top into a partition lost that much::

     top registers at global route: mean clock arrival 3.117 ns
     u_branch2: clock pin at 1.008 ns, view insertion 1.283 ns, registers at 2.290 ns (-0.827 ns from the top's)
     top registers after 14 partition delay cells: mean clock arrival 3.075 ns
     u_branch2: clock pin at 1.877 ns, view insertion 1.281 ns, registers at 3.158 ns (+0.083 ns from the top's)

  Delay cells ahead of each partition's clock buffer now balance the two after global route.
* The buses into all four partitions (BIST command, configuration) started at the west end.
  Their sources now stand at mid-band, long nets are buffered every 400 um at placement, and
  setup is repaired at global route with 0.3 ns in hand, after repair_design.

The shift clock generator also moved beside the clock muxes, where its divided clocks had taken
up to 4 ns of repair buffers on their way from the west end.

=============================================  ============  ============
sign-off, slow unless named                    first         last
=============================================  ============  ============
setup, func and bist (ns)                      -0.076        +0.169
hold, func and bist, fast (ns)                 +0.082        +0.029
setup, shift and capture (ns)                  -1.324        -0.991
hold, shift and capture (ns)                   -4.837        -3.865
slew over the limit (pins)                     9             0
capacitance over the limit (pins)              4             4
router's setup after extraction (ns)           +0.422        +0.639
=============================================  ============  ============

Open after these runs: the four capacitance misses are the partitions' own corr_data[108]
outputs, whose Liberty pin capacitance (257 fF, the partition's internal wire) leaves 43 fF for
the top's net; they are fixed in the partition. Setup in shift and capture is the configuration
bus from the top group (0 ns) to u_branch3 (5 ns), which the specification times in the same
period. Hold in shift and capture is on the branch links, whose input delay refers to a
partition's group clock that reaches the partition's pin 1.5 to 2.3 ns after the reference.
Both are test-mode constraint items, in signoff/pending. The first full sign-off of the routed
top was run on the first of these databases and is recorded in runs/signoff.csv.

Full sign-off of the final layout
---------------------------------

The flow was then fixed for this outline: the channel pairs of TopMetal1 centred (the VSS strap of
each pair had touched the partition to its west and was cut at its edge), the partitions' clocks
balanced with plain buffers, which scale like the tree, setup repaired at global route with
0.5 ns in hand and hold with 0.1 ns (0.2 ns took the hold buffers to 5.4% of the cell area, with
1,301 cells on ports alone), and the scan links renamed off the port names. Both levels then ran
the whole sign-off, recorded in runs/signoff.csv:

=================================  ==================  ==================
figure                             prach_branch        prach_top
=================================  ==================  ==================
verdict                            OPEN (mutants)      OPEN (slack, electrical, levels)
checks passed                      28                  27
setup, func, slow (ns)             +0.003              -0.050
hold, func, slow / fast (ns)       +0.133 / +0.072     -0.049 / -0.095
setup / hold, shift (ns)           +0.814 / +0.072     -1.214 / -3.058
static IR drop                     0.163%              0.196%
hold buffers (own check)           1.58%               1.95%
DRC, LVS                           clean               clean
=================================  ==================  ==================

The project's own checks at the top: TopMetal2 spacing, channels, shift IR (0.43% summed), the
shift simulation through all 16 chains, the four-state check, BIST of all 20 banks with a planted
fault and the ordered capture pass. Flat timing across the hierarchy reads -0.149 ns of setup and
-0.058 ns of hold at slow in function, and the flat function IR estimate puts the partitions'
VDD rails at 0.94%, over their share; both are listed in signoff/pending. The refill path from
bank 3's read data register to the det_ output register has +3.97 ns of setup at slow and
+0.51 ns of hold at fast, and the compare chain's hops +0.92 ns of setup, by the router's timing
after extraction; neither appears among sign-off's misses.
