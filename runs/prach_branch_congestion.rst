Partition congestion
====================

A trial global route (Metal2 to Metal5, on the clock tree stage of each placement) was run to see
whether the floorplan can route before the routing stage exists. The placement of run 4 in the
placement record met timing but did not route.

Cause
-----

::

  Metal2          168456         36846           21.87%             0 /  1 / 2189
  Metal4          192898         54559           28.28%             0 /  2 / 2180
  [WARNING GRT-1285] 455 nets must cross the edge of the area from (0.0, 0.0) to (880.0, 849.6) um,
  but at these settings the router counts 364 tracks across it

The overflow was on the vertical layers, over and beside the two banks in the middle. Those banks
stand back to back and block Metal1 to Metal4, so the east column, 75 um wide, is the only way
between the two channels. The registers of lanes 1 and 2 had spread over both channels (see the
placement record), and every net between the two halves of a lane took the column.

Fix 1: lanes held in their pair's channel
-----------------------------------------

Each lane's registers, clock gates and bank, with the gates that only they drive or are driven by
(traced through the netlist, since the flat netlist names only registers), were put in a placement
region over their pair's channel for the first two global placements. The regions are removed
before repair, so that repair buffers can go anywhere. 16,300 of the 18,720 cells fell into the
two lane groups.

::

  Metal2          168456         39327           23.35%             0 /  1 / 52
  Metal4          192898         60707           31.47%             0 /  1 / 299
  [WARNING GRT-1285] 400 nets must cross the edge of the area from (0.0, 0.0) to (880.0, 1195.2) um,
  but at these settings the router counts 364 tracks across it

The overflow moved to the column beside the top bank. The phasor generator stood in the north
band, so its terms for all four lanes (36 bits a lane) passed the top bank in the column, beside
the step words coming up from the south pins.

Fix 2: the phasor generator at the east end of the upper channel
----------------------------------------------------------------

The phasor generator and its own gates were given a region 200 um wide at the east end of the
upper channel, next to the column. Its terms now reach lanes 0 and 1 in the same channel and lanes
2 and 3 through the column, and only the sample and a few status nets pass the top bank. The
north band, now the input buffer alone, went from 80 um to 50 um. This departs from the plan,
which puts the phasor generator along the north edge beside the input buffer.

Results
-------

======================================  =========  =========  =========
figure                                  run 4      fix 1      fix 2
======================================  =========  =========  =========
global route overflow (gcell edges)     4,370      351        23
of which Metal2 / Metal4                2189/2180  52/299     5/17
worst setup at placement (ns)           +0.400     +0.402     +0.246
worst setup after the tree (ns)         +1.144     +1.024     +0.979
worst hold after the tree, fast (ns)    +0.100     +0.100     +0.099
cells after the tree                    22,378     22,240     22,231
row utilization after the tree          62.2%      61.9%      61.6%
======================================  =========  =========  =========

The remaining overflow lies at the south-east corner, where about 280 pins share 110 um of the
south edge on every track of Metal2 and Metal4.

A trial detailed route of the fix 2 database, outside the make flow, finished in 11.5 minutes on
8 threads with no violations::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0198] Complete detail routing.
  Total wire length = 1686603 um.

The flow was then run once more with the chains ending on flops that have a reset (so that
``scan_out`` is known after reset): placement +0.247 ns, clock tree +1.005 ns, hold +0.100 ns,
22,195 cells and 61.7% of the rows after the tree, 16 chains of 194 and 195.

Not checked
-----------

Timing on routed parasitics, antennas, and a detailed route of that last database.
