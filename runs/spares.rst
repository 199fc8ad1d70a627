Spare cells
===========

The ``spares`` stage follows ``place`` at both levels (specification, Spare cells). The partition
was rebuilt with it from the floorplan to GDS and views, and the top from the floorplan to GDS on
the partition's new views, both at commit ``97064fa``. The figures below are from the stage logs
and the final databases of those runs.

Spares
------

=========  ========  ========  =====  =========  ===================  ===========================
level      grid      clusters  cells  area um2   of the other cells   farthest register
=========  ========  ========  =====  =========  ===================  ===========================
partition  3 x 6     17        340    5,891      1.51% (final)        287.8 um, ``cfg_step_q[58]``
top        16 x 8    18        414    8,165      1.12% (final)        257.1 um, ``u_record_fifo.head[15]``
=========  ========  ========  =====  =========  ===================  ===========================

The final stage of both levels found every spare with its cell and ties (``spares kept: 340
cells``, ``414 cells``). At the top one cluster falls in the ``feedthrough_east`` region, whose few
rows are full, and the legalizer spread its cells over about 200 um of height. Kept out of the
regions altogether, the top's ``u_downlink_feedthrough.out_data[127]`` lay 381.8 um from the
nearest cluster and the stage failed, so clusters join the region that holds their site.

Partition
---------

===========================================  ====================  ====================
figure                                       release 1.1           with spares
===========================================  ====================  ====================
setup at the final stage (slow, function)    +0.480 ns             +0.347 ns
hold at the final stage (fast)               +0.070 ns             +0.067 ns
setup / hold, sign-off                       +0.543 / +0.069 ns    +0.345 / +0.075 ns
cell area, final                             388,131 um2           396,942 um2 (391,050 without spares)
hold cells (check-holdarea)                  1.494%                1.360%
===========================================  ====================  ====================

Before the routed ECO the partition read -0.443 ns at the route stage, where release 1.1 read
no miss. The ECO's first round closed it (func slow +0.347 ns). The sign-off command's
placement, structure, antenna, equiv, electrical, slack, routing, rtl, lvs, clocks, constrained
and drc checks all passed on this layout (``--only``, 12 checks). The project's equivalence check
at ``cts`` passed, and the scan description and shift simulation on the final netlist passed
with 3,118 flops in the 16 chains and none of the 51 spare flops.

Top
---

The top misses setup. Its routed ECO ended at -0.371 ns in function and BIST at slow (one
round kept, the second taken back), where release 1.1's ended at +0.148 ns:

::

   g_hypothesis[0].g_compare.u_accumulator.sum[29]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)   10.26   10.63   -0.37 (VIOLATED)

The path runs from the accumulator's ``read_data[1]`` through its adder (about 45 stages) to
``sum[29]``. The top was also built from the same partition views with its own spares left out
(``STAGES_prach_top`` without ``spares``, into a build folder of its own). That run ended its
ECO at -0.243 ns, on ``scan_out[12]`` and ``scan_out[15]`` (-0.24 ns) and on the same
accumulator (-0.07 ns). Most of the loss from release 1.1 therefore comes with the partition's
new layout and views, and the top's spares add to it on the accumulator: cluster 2 stands at
x = 585 to 643 um, y = 100 to 130 um, among the 64 ``sum`` registers (x = 535 to 775 um,
y = 100 to 221 um).

Hold cells at the top took 0.711% of the cell area. The project's equivalence check at ``cts``,
and the shift, X check, BIST and capture simulations on both final netlists passed. The top was
not signed off.

Checks seen to fail
-------------------

* ``check_targets.tcl`` before its change, on the partition's spares database:
  ``FAIL scan_balance: lengths 194 to 195, 3118 of 3169 scan flops stitched``.
* ``check-holdarea`` on release 1.1's partition database:
  ``FAIL hold_area: no spare cells (spare_*) in ...prach_branch_final.odb``.
* ``check-holdarea`` on a copy of the partition's spares database with ``spare_0_buf_8_0``
  renamed ``hold_0_buf_8_0``: ``FAIL hold_area: 1 cells named both as spares and as hold cells,
  or hold cells with tied inputs and no load: hold_0_buf_8_0``.
* The top's ``final`` stage without a spares list:
  ``couldn't open "build/prach_top_nospares/reports/spares.txt"``.

Not run
-------

The top's sign-off command, flat timing, IR drop and TopMetal2 spacing checks, and the whole
partition sign-off (lock, function, power, IR and the project checks other than
``check-holdarea``).

Release 1.2 layouts
-------------------

The layouts of release 1.2 carry the spares as the stage placed them, after the later changes to
placement, ties and the routed ECO (run records Transition limits and Scan enable). Figures from
the stage logs, the final stage's spares check and ``check-holdarea`` of the partition's release
run (commit ``338f107``) and the top's sign-off run of commit ``80ee6d2``:

=========  ========  =====  =========  ===================  ==================================================
level      clusters  cells  area um2   of the other cells   farthest register
=========  ========  =====  =========  ===================  ==================================================
partition  17        340    5,891      1.508%               299.5 um, ``cfg_step_q[33]``
top        18        414    8,165      1.20% (placement)    252.6 um, ``g_hypothesis[2]...u_accumulator.sum[8]``
=========  ========  =====  =========  ===================  ==================================================

Both final stages found every spare with its cell and ties (``spares kept: 340 cells``, ``414
cells``). The partition's farthest register lies 0.5 um inside the 300 um limit: the stage would
fail, not pass, on a placement that moves it further, and the grid's pitch is the setting to
change then.
