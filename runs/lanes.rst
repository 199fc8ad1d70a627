Lanes per partition at the first synthesis
==========================================

The statement of work accepts 2 to 4 lanes (hypotheses) per partition and plans 4, with about
21,000 cells a partition. The first synthesis of each level at the slow corner, with every
register kept, gave:

=====================  ==========  =======  ========  =========================
level                  cells       flops    buffers   cells without buffers
=====================  ==========  =======  ========  =========================
prach_branch, 4 lanes  18,720      3,118    825       17,891 (293,848 um2)
prach_branch, 3 lanes  about 14,500 (trial synthesis)
prach_top, own logic   38,865      12,119   2,466     36,391 (825,402 um2)
=====================  ==========  =======  ========  =========================

Four lanes come nearest to 21,000 cells, so ``prach_pkg::LANES`` stays 4. After scan, the
tree, repair and fill cells the routed partition holds 22,922 cells (run 4 of
prach_branch_route.rst).

The top's own logic is 39% over the plan's 28,000 cells. Most of the excess is in the record
FIFO (7,510 cells, 3,798 flops) and the zone table of the peak detector (6,678 cells, 3,046
flops), both of 64 entries in flip-flops, and in the power combiner's eight squarers (5,620
cells). This excess is what the top's floorplan could not absorb (prach_top_groute.rst).

After the record FIFO and the zone search moved into the hypothesis banks (specification, Compare
chain and Record FIFO), the top was synthesized again on the same settings:

=====================  ==========  =======  =========================
level                  cells       flops    cell area
=====================  ==========  =======  =========================
prach_top, own logic   27,912      5,980    494,569 um2
=====================  ==========  =======  =========================

That is 0.3% under the plan's 28,000 cells, so no unit carries an excess. The power combiner
holds the most registers (638), then the four accumulators (about 720 each with their hold and
compare chain registers), the APB registers (433) and the feedthrough (387).
