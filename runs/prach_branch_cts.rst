Partition clock tree
====================

The clock tree was built on the placed partition of run 4 in the placement record, with the SRAM
clock pins (``A_CLK``, ``A_BIST_CLK``) taken off the net during the build. Each bank then got
one buffer at its pin edge, fed from the tree net whose arrival leaves the bank 0.7 ns ahead of
the registers' mean arrival at the slow corner. Setup and hold were repaired afterwards, hold
with a margin of 0.1 ns. Timing is in the function mode with placement parasitics.

Result
------

::

  [INFO CTS-0102]  Path depth 8 - 9
  [INFO CTS-0901]  Latency 1309.1 - 1417.9 ps, skew 108.8 ps, largest slew at a register 78.9 ps, wire 70142 um
  g_lane\[0\].u_lane.u_bank.u_macro: clock at 0.659 ns, registers at 1.356 ns, lead 0.696 ns
  g_lane\[1\].u_lane.u_bank.u_macro: clock at 0.648 ns, registers at 1.356 ns, lead 0.708 ns
  g_lane\[2\].u_lane.u_bank.u_macro: clock at 0.658 ns, registers at 1.356 ns, lead 0.697 ns
  g_lane\[3\].u_lane.u_bank.u_macro: clock at 0.670 ns, registers at 1.356 ns, lead 0.686 ns
  [INFO RSZ-0046] Found 283 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 240 hold buffers.

==========================  ==========  ===========
figure                      placement   clock tree
==========================  ==========  ===========
worst setup, slow (ns)      +0.400      +1.144
TNS (ns)                    0.00        0.00
worst hold, fast (ns)       -0.290      +0.100
cells                       21,834      22,378
cell area (um2)             367,354     382,483
row utilization             59.7%       62.2%
register clock latency      (ideal)     1.31 to 1.42 ns
SRAM clock lead             (ideal)     0.69 to 0.71 ns
==========================  ==========  ===========

Hold cells take 3,919 um2, 1.02% of the cell area: 240 cells that hold repair inserted (2,460
um2) and 97 input buffers that repair turned into delay cells (1,426 um2), at inputs whose
minimum delay is 0 against a clock that now arrives 1.36 ns late.

Open
----

The register latency of 1.31 to 1.42 ns is over the 1.2 ns that the specification allows a
partition's insertion delay. The clock port lies at the south-east corner and the farthest
registers at the north-west corner, up to 2.3 mm of wire away, and the tree is 8 to 9 levels
deep under the fanout limit of 8. Three other settings of the tree builder on the same placement did not
shorten it:

==================================================  ======  ============  =====
settings beside the root buffer sg13g2_buf_16       depth   latency (ps)  skew
==================================================  ======  ============  =====
buf_8 and buf_16, clusters of 8, skew 0.15 (used)   8 - 9   1309 - 1418   109
the same with skew 0.3                              8 - 9   1309 - 1418   109
buf_16 only, buffers at most 400 um apart           9 - 10  1414 - 1553   140
buf_4 to buf_16, clusters at most 60 um across      8 - 9   1513 - 1588   74
==================================================  ======  ============  =====

After the floorplan change in the congestion record (the phasor generator in the upper channel,
a 50 um north band) the same settings gave::

  [INFO CTS-0901]  Latency 1217.6 - 1298.4 ps, skew 80.8 ps, largest slew at a register 52.9 ps, wire 59765 um
  g_lane\[0\].u_lane.u_bank.u_macro: clock at 0.666 ns, registers at 1.241 ns, lead 0.574 ns
  g_lane\[2\].u_lane.u_bank.u_macro: clock at 0.567 ns, registers at 1.241 ns, lead 0.673 ns

The branch of each bank picks its tap again from its own placed delay, but the taps of the tree
lie about 0.15 ns apart, so the lead comes out at 0.57 to 0.67 ns. Setup after the tree is then
+1.005 ns and hold +0.100 ns at the fast corner. The latency is still up to 0.1 ns over the
specification's 1.2 ns.

This stage is not yet part of the hand-off: the abstract views are still written from the
placement. Not checked: the bist, shift and capture modes, the fast corner's
setup, and the tree after routing.
