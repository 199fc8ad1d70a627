Top: test-mode port delays from the tester protocol
====================================================

Release 1.0 left the top's function and BIST setup 0.284 ns short at slow, on ``fe0_valid`` into
``u_branch0``, and its hold cells at 2.281% of cell area against the specification's 2%. Both had
one cause in the test-mode constraints. Every test-mode input carried a minimum delay of 0 ns
against the clock of its group as it arrives, and a branch link counted from its partition's
``clk`` pin. The tester protocol changes each input 5 ns after its group's edge, which the clock
reaches 1.2 to 2.4 ns later, so the constraints defended a change that the tester never makes.
Against the partition's pin the view asks 0.30 ns (fast) to 0.44 ns (slow) of hold behind the
pin, which the top paid for with delay cells on the links:

::

   release 1.0, sign-off of the top, function at slow
   fail setup/func/slow_1p08V_125C: -0.28358 ns, fe0_valid to u_branch0/fe_valid; 9 of 13633 endpoints miss
   check-holdarea: paths across the partition boundary  648 cells  8400.7 um2  1.174%

On ``fe0_valid`` in capture at fast the top's port buffer was followed by four cells, two of them
``dlygate4sd3_1``, about 0.65 ns at fast and 1.3 ns at slow, and in function the same link has
1.31 ns from the port's 3.1 ns to the partition's setup.

Fix
---

The specification's Tester protocol section now states the protocol's figures and the
constraints take them at every corner: each change 4.5 to 5.5 ns after the group's edge and each
strobe 5.5 to 4.5 ns before the next edge (5 ns, with the tester's 0.5 ns edge accuracy).

* The top's branch links are stated against their partition's shift clock as an ideal clock,
  so the group's edge is the reference and the top's tree to the partition and the partition's
  view count exactly.
* The top group's ports count from its registers' mean arrival. The delays are the bounds over
  the stated arrival range of 1.0 to 3.0 ns (1.5 to 4.5 ns in, 5.5 to 8.5 ns out), and a
  sign-off session of one corner takes the protocol's own figure where its arrival lies outside
  that range.
* The partition's link counts from its registers' mean arrival with the bounds over the top's
  pin arrival (1.0 to 3.0 ns), its own insertion (up to 1.5 ns) and the top's port buffer (up to
  0.5 ns): 0 to 5.0 ns in and 5.5 to 10.5 ns out.
* Both sign-off configurations hold the same figures as the test-mode port budgets, with the
  protocol as their reason. Sign-off counts a top branch link from the group's edge, since no
  register of the top is on that clock; it read them as 4.5 to 5.5 ns.
* The function ECO stage no longer adds the links' test-mode hold.

The review cases CR-11 to CR-15 were worked through the changed constraints before they landed
(design review table). The partition's sdc and slack checks pass with its new constraints on its
released layout, and the top's sdc check passes on the layout of release 1.0.

Runs
----

Run P rebuilt the top at commit ``93a324f`` with only these constraint changes and the clock
root's sizing (specification, Band insertion),
and the ECO stages of release 1.0. Sign-off's slack and electrical checks passed, and the hold
cells fell by two thirds:

==================================  ===================  =====================
figure                              release 1.0          run P
==================================  ===================  =====================
setup, func and bist, slow          -0.284 ns            +0.509 ns
hold, func and bist, fast           +0.109 ns            +0.056 ns
setup, shift and capture, slow      +1.118 ns            +1.099 ns
hold, shift and capture, fast       +0.097 ns            +0.079 ns
``fe0_valid`` setup, func, slow     -0.284 ns            met, not among the worst
power combiner ``middle``, slow     -0.198 ns            +0.888 ns
hold cells                          1,358, 2.281%        429, 0.665%
cell area                           715,500 um2          697,415 um2
==================================  ===================  =====================

Hold cells by source, against the specification's Hold buffers table (check-holdarea on the
final database):

=====================================  ============  =================  ================
source                                 budget (um2)  release 1.0 (um2)  run P (um2)
=====================================  ============  =================  ================
SRAM data and address inputs           6,000         295.7              306.6
SRAM BIST inputs                       1,500         281.2              295.7
scan shift within a group              6,000         1,001.5            283.0
scan hand-over between groups          0             61.7               0
ports                                  2,000         4,857.1            2,277.1
paths across the partition boundary    2,000         8,400.7            999.7
other                                  reserve       1,422.5            473.6
total                                  2% of cells   16,320.5 (2.281%)  4,635.8 (0.665%)
=====================================  ============  =================  ================

The released top (run record Release 1.1) has 766 hold cells, 1.015% of its cell area, 233 of
them (0.263%) across the partition boundary and 383 (0.556%) at the ports. The ports are still
over their share: the function inputs keep a minimum delay of 0 ns
against the core's mean arrival, which the specification's port budgets state.

Not checked in run P: the full sign-off, the flat timing and the netlist simulations, which ran
on the layouts after it (runs of the top's closure and release 1.1).
