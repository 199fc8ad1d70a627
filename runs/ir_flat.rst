Flat IR against the partition's sign-off
========================================

The project's flat IR check solves the partition fed at the crossings of the top's TopMetal2
straps over its TopMetal1 pins (493 on VDD, 540 on VSS), then the top fed at its ten taps per
rail with each partition drawing its own power, and adds the two drops. It had put 0.904% on the
partition's VDD rail, where the partition's sign-off reads 0.164% on the same layout and the same
crossings. Two analyses of one grid can't differ fivefold, so the partition was solved alone with
the script under sign-off's conditions, one input at a time.

Commands::

   make -f scripts/checks.mk check-ir-flat LEVEL=prach_top CHECK_STAGE=final CHECK_OUT=$OUT
   make -f scripts/checks.mk check-ir-shift LEVEL=prach_top CHECK_STAGE=final CHECK_OUT=$OUT

The figures before the fix come from the same commands on the previous revision of the scripts.
Sign-off's figures come from the power and ir checks of the partition's sign-off run on the same
layout, and from the top's last full run.

Partition alone
---------------

Every row uses the final partition layout, its typical extracted parasitics and the 493 and 540
crossings of the partition's sign-off configuration. Sign-off's power is its workload run,
instance by instance (54.42 mW, of which the four SRAMs draw 20.0 mW). The two middle rows change
one input of the script at a time.

========================================  ==========  ============  ==================  ==================
run                                       power (mW)  resistances   VDD worst           VSS worst
========================================  ==========  ============  ==================  ==================
script before                             75.0 est.   set_layer_rc  10.85 mV (0.904%)   2.32 mV (0.193%)
sign-off's power only                     54.42       set_layer_rc  10.02 mV (0.835%)   2.41 mV (0.201%)
kit resistances only                      75.0 est.   kit           2.97 mV (0.247%)    1.09 mV (0.090%)
script after                              54.42       kit           2.43 mV (0.202%)    0.69 mV (0.058%)
sign-off                                  54.42       kit           1.97 mV (0.164%)    0.62 mV (0.051%)
========================================  ==========  ============  ==================  ==================

Every run puts the worst VDD node at the same place, the south edge at x 802 um (``output3292``
and its neighbours, ``clkbuf_0_clk`` in sign-off). The Metal1 rails there start at 801 um, east
of lane 3's SRAM and of the VDD stripe at 789 um, so their only via stack is on the stripe at
839 um.

Cause
-----

In the router's shell, ``set_layer_rc`` also writes the database's layer resistances, and the
grid solver reads those. The script sourced the platform's ``setRC.tcl`` for the signal
parasitics before it solved the grid, so the grid was solved with the signal wires' correlation
values instead of the kit's:

============  ============  =================
layer         kit           after setRC.tcl
============  ============  =================
Metal1        0.135 ohm/sq  1.367 ohm/sq
Metal2        0.103 ohm/sq  0.507 ohm/sq
Metal3        0.103 ohm/sq  0.309 ohm/sq
Via1 to Via4  20 ohm/cut    2 ohm/cut
TopVia1       4 ohm/cut     0.4 ohm/cut
TopVia2       2.2 ohm/cut   0.22 ohm/cut
============  ============  =================

The rails carry the partition's current from the via stacks to the cells, so ten times the
Metal1 resistance accounts for almost all of the difference. The second cause is the activity
estimate (a quarter of the clock on every net), which gave 75.0 mW against the workload's
54.42 mW, most of it in the SRAMs (36.5 mW against 20.0 mW).

The script now reads the kit's resistances from the database before ``setRC.tcl`` and puts them
back before the grid is solved, and its summary prints them. In function each level takes
sign-off's power per instance from that level's sign-off run of the workload
(``power/instances.tsv``), and the table must name every instance of the layout. The estimate is
kept for shift, where sign-off has no workload.

What is left
------------

With the same inputs the script reads 2.43 mV where sign-off reads 1.97 mV. The two voltage maps
agree elsewhere (correlation 0.97 over the 46,684 cell pins, mean drop 8% higher on both
rails). The router's solver gives 2.43 mV whether the crossings are given as points or as boxes,
and with or without the cell Liberty loaded. OpenROAD's solver, run on the same DEF, currents and
crossing boxes, gives 1.97 mV without the Liberty and 2.42 mV with it. The rest lies in how the
solvers attach cell currents to the rails, not in the script's inputs, and the script keeps the
higher figure.

Top and the sum
---------------

Two faults in the flat check itself were found and fixed:

* In function the check took the top's drop from the top's sign-off run. That run has no
  sources configured, so it feeds both nets over all 39 TopMetal2 pin shapes along their whole
  length (its report: "VDD over its 39 pin shapes on TopMetal2"). It read 0.037% at the
  partitions, which leaves out the path from the taps. The top's drop now always comes from the
  project's analysis at the ten taps, in function as in shift.
* The top's own cells were printed but not judged. They are now held to the top's share, since
  the top's sign-off run does not judge the taps.

The top's analysis spreads each partition's current over its TopMetal1 pins (4,964 sinks a
partition) and reports one voltage for the partition's terminal. The grid of the top's VDD was
written with ``write_pg_spice`` and solved with ngspice. The worst crossing of each partition
drops 0.768 to 0.774%, equal to the terminal's figure, at mid-height (y 1138.3 um), for
``u_branch2`` at x 2363.2 um.

=====================================  =================  =================
function, workload's power             before             after
=====================================  =================  =================
power, partition / whole block (mW)    75.0 / 415 est.    54.42 / 283.27
partition's own drop, VDD / VSS        0.904 / 0.193%     0.202 / 0.058%
top at the partitions, VDD / VSS       0.037 / 0.029%     0.774 / 0.461%
sum, VDD / VSS                         0.941 / 0.223%     0.976 / 0.519%
top's own cells, VDD / VSS             1.917 / 1.835%     0.442 / 0.360%
verdict                                FAIL               PASS
=====================================  =================  =================

=====================================  =================  =================
shift, estimated activity              before             after
=====================================  =================  =================
power, partition / whole block (mW)    19.9 / 113         19.9 / 113
partition's own drop, VDD / VSS        0.192 / 0.076%     0.058 / 0.035%
top at the partitions, VDD / VSS       0.238 / 0.153%     0.290 / 0.175%
sum, VDD / VSS                         0.430 / 0.229%     0.349 / 0.211%
top's own cells, VDD / VSS             0.964 / 0.899%     0.187 / 0.169%
verdict                                PASS               PASS
=====================================  =================  =================

In shift the top's drop at the partitions rose from 0.238% to 0.290%, mostly because the vias,
which the top's path crosses many times, were at a tenth of their resistance before. The worst
cells of the top's own band lie at its west end (VSS, ``input7450`` at (16.0, 139.7)) and its
east end (VDD, at (3783.8, 453.6)).

Against the limit
-----------------

In function the worst rail sums to 0.976% against 1.6%, which is 1.22% at 1.25 times the
workload's power against 2%. In shift it sums to 0.349% against 2%. The partition uses 0.202% of
its 0.6% share (sign-off 0.164%) and the top 0.774% of its 1.0%, so the split stands as the
specification gives it (Power grid, IR limit and its split).

Not covered
-----------

* Shift power is the stated estimate. No simulation of a staggered shift gives an activity file
  yet.
* The SRAMs' current comes from the kit's Liberty and their inside from the LEF abstract, so
  every figure with SRAM current is an estimate.
* The sum adds each level's worst node, although the partition's worst lies at its south edge
  and the top's worst crossing at mid-height, so it is an upper bound.
* The equality of the terminal's figure with the worst crossing was checked on VDD in function
  only.
* The top's sign-off run still feeds every strap whole, so its 0.196% does not judge the taps.
  Sources at the ten taps in the top's sign-off configuration would make it judge them.
* Earlier figures of this check, in the run records of the top's power grid and route and in
  the README, were solved with the resistances of ``setRC.tcl``.
