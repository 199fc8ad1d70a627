Top power grid
==============

The top's grid had Metal1 rails, TopMetal1 pairs (10 um lines 10 um apart) on a ninth of the
partition pitch (102.185 um), so that one pair runs up each channel and side margin, and TopMetal2
pairs of 10 um lines at a 100 um pitch across the die. The drop was measured with the project's
flat IR check on the placed top, with the estimated activity (every signal net at a quarter of
the core clock), placement parasitics and the ten taps per rail. The power is 407 mW, of which the
partitions draw 257 mW, so every figure here is an estimate.

Metal5 over the band
--------------------

Metal5 stripes in the core grid stopped the grid generator::

  [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (3931.6800, 272.3800) on Metal1 for nets: VDD, VSS
  ...
  [ERROR PDN-0179] Unable to repair all channels.

The kit's technology LEF makes Metal5 a horizontal layer, like the Metal1 rails. A connection
from Metal1 to Metal5 then has no crossing at all, every rail of the band is left open, and the
generator reports the whole band as a channel that it can't repair. The SRAMs and their own
Metal5 straps play no part: the same failure appears with the SRAM grid removed. Metal5 can't
feed the rails in this stack, so it stays in the SRAMs' grids only.

First drop and its cause
------------------------

The top's own worst drop was 13.8% (VDD) and 15.2% (VSS) at (888, 158). The voltage map shows
a single hot spot around the clock muxes, while the rest of the band stays between 0.4% and 0.8%::

  u_clock_core.u_mux,VDD,Metal1,888.7200,158.2920,1.034071

Before the clock tree a clock mux drives all 12,000 clock pins of its group, so the power
analysis puts the whole clock power into that one cell. The hot spot is an artefact of the
untimed clock and is judged again after the tree is built. At the partitions' supply terminals the
top dropped 0.71% (VDD) and 1.01% (VSS), over the top's share of 1.0% on VSS.

Change
------

* TopMetal1 in the band: two further pairs of 6 um lines, 6 um apart, between the long pairs, so
  that no rail runs more than 17 um to a strap. Over the partitions these stop at the blocks' own
  grid.
* TopMetal2: 15 um lines 10 um apart on a 50 um pitch (60% of the layer, under the kit's 70%
  density limit, and 5 um or more between wide parallel lines).

``check_power_grid`` passes on both nets.

==========================================  =============  ============
figure (function, estimated activity)       before         after
==========================================  =============  ============
top at partition terminals, VDD / VSS       0.71 / 1.01%   0.47 / 0.69%
sum with the partition, worst rail          1.14%          0.83%
top's own worst, VDD / VSS                  13.8 / 15.2%   2.0 / 5.1%
nodes of the top over 1.0%, VDD / VSS                      27 / 33
==========================================  =============  ============

The nodes over 1.0% are all at the clock muxes, for the reason above.

After the clock tree
--------------------

With the tree built the partitions draw 75.2 mW each and the whole block 482.8 mW (estimated
activity, placement parasitics)::

  top's own worst drop: VDD 0.648%, VSS 1.035%
  partition terminals, top's part: VDD 0.56 to 0.57%, VSS 0.79 to 0.85%

The clock muxes' hot spot is gone. Fifteen VSS nodes of 54,702 stay over 1.0%, all in the east
side column (x 3807, y 600 to 850), under a cluster of the record FIFO's clock buffers, which lie
about 250 um east and 600 um north of the nearest taps. The flat sum fails on the partition's own
VDD drop (0.79% against its 0.6% share), which is the partition's to close. The TopMetal2 spacing
check passes (1,056 pairs of wide lines, closest 10 um apart).

With the partition's routed views and the layout kept in the global-route record (run 8), the
whole block draws 476.8 mW, the flat sum passes on every partition and rail (worst 1.086% against
1.6%), and the top's own worst drop is 0.625% (VDD) and 1.143% (VSS). The 21 VSS nodes over 1.0%
lie in the same cluster of clock buffers in the east column. Most of the VSS figure comes from
the TopMetal2 network: the partitions' terminals alone drop 0.78 to 0.84% on VSS against 0.55 to
0.56% on VDD. Spreading the taps towards the die's corners (x 200, 1085.5, 1971, 2856.5 and 3742 um
instead of tenths of the width) lowered the worst VSS node only to 1.129%, so the taps stay where
they are. Not checked: the shift mode, the drop with extracted parasitics and the workload's
activity.
