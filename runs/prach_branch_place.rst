Partition placement
===================

The partition was taken from synthesis through floorplan, power grid and placement at 880 x
1480 um, with the four SRAMs stacked as two facing pairs on the west side, scan flops swapped in
after the floorplan and 16 chains stitched by location after a first global placement. Timing is
at the slow corner with ideal clocks and placement parasitics, in the function mode unless stated.

First grid: cell rails left open
--------------------------------

The first grid had Metal5 stripes over the whole core beside the TopMetal1 stripes. The grid
generator could not reach the cell rails under them::

  [WARNING PDN-0178] Remaining channel (4.3200, 230.3600) - (875.5200, 245.9200) on Metal1 for nets: VDD
  [ERROR PDN-0179] Unable to repair all channels.

The cell rails are now joined straight to TopMetal1, and Metal5 stripes run over the SRAMs only,
at a 16 um pitch, where they cross the Metal4 supply pins (VDD! near the pin edge, VDDARRAY! over
the array). ``check_power_grid`` passes on both nets.

Placement runs
--------------

Run 1 used a scratch SDC (7.84 ns, 0.24 ns uncertainty, 5% derate, 3.1 ns and 3.5 ns at the
ports) and the kit's own LEF and Liberty. Run 2 used the partition's function constraints.

Run 3 moved to the views of the open flow's platform, because sign-off reads the DEF against
that technology LEF and refused the kit's via rule::

  [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
  [ERROR ODB-0421] DEF parser returns an error!

With the platform's Liberty the worst path became the reset's recovery check. Repair had strung
the reset net into a chain of 24 buffers from ``rst_n`` (3.0 ns input delay) to the phasor
generator's registers at the north edge::

  3.012 ^ rst_n (in)
  3.182 ^ input3564/X (sg13g2_buf_1)
  ...
  7.653 ^ load_slew4473/X (sg13g2_buf_2)
  7.656 ^ u_phasor.g_terms[0].cpd_q[2]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
  -0.287   slack (VIOLATED)

Run 4 adds setup repair after the design repair, followed by detailed placement. It rebuilt the
reset path, whose worst recovery slack is now 1.23 ns.

==================  ========  ========  ========  ========
figure              run 1     run 2     run 3     run 4
==================  ========  ========  ========  ========
constraints         scratch   func      func      func
views               kit       kit       platform  platform
synthesized cells   17,564    18,617    18,720    18,720
placed cells        20,358    21,501    21,939    21,834
cell area (um2)     340,557   365,683   368,321   367,354
row utilization     55.4%     59.5%     59.9%     59.7%
core utilization    73.8%     75.8%     76.0%     75.9%
worst setup (ns)    -0.077    +0.244    -0.287    +0.400
TNS (ns)            -0.56     0.00      -0.68     0.00
worst hold, fast    -0.292    -0.298    -0.291    -0.290
final overflow      0.099     0.099     0.099     0.099
chains              16        16        16        16
chain lengths       179-180   194-195   194-195   194-195
==================  ========  ========  ========  ========

Synthesis grew from run 1 to run 2 because the RTL changed between them (2,872 to 3,118
registers), and again with the platform's Liberty in run 3. Core utilization counts cells and SRAMs over the core; row utilization counts cells
over the rows left after the 6 um keep-out around each SRAM.

Each lane's 64 read-data registers lie within 19 to 24 um of their SRAM's pin edge. The outer
lanes (0 and 3) keep to their own channel. The registers of lanes 1 and 2, whose banks stand back
to back in the middle, spread over both channels (mean heights 754 um and 594 um), which the
timing above allows. A second placement from scratch gave the same figures as run 4.

The placed database of run 4 was also timed in each of the other modes, each in a session of its
own: worst setup slack +0.400 ns in bist and +1.397 ns in shift and capture, TNS 0 in all.

Run 4 also passed the floorplan and scan target check (10 of 10), the equivalence check of the
placed, stitched netlist against the RTL with ``scan_en`` held at 0, and the early sign-off run
(lock, sdc, constrained and exceptions; taps are not needed on this kit).

Not checked
-----------

Hold (the figure above is at the SRAM data inputs before the clock tree, which the early SRAM
clock branch is meant to cover), routing congestion beyond the placer's estimate (top 1% of bins
at 1.26 to 1.33 times the target), and the IR drop of the grid. The abstract views written from
this placement carry placement parasitics only.
