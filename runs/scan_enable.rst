Scan enable
===========

``scan_en`` falls between the last shift edge and the capture edges and rises again after them,
each time 5 ns after ``u_branch0``'s edge by the tester protocol. Until release 1.1 every mode
held it by case analysis, so no timing run saw either change, and only the netlist simulations
changed it, without cell delays (review case CR-15).

Constraints
-----------

``capture`` now states the enable instead of its case (specification, Tester protocol):

::

   # top, capture
   set_input_delay -clock shift_clk_b0 -min 4.5 [get_ports scan_en]
   set_input_delay -clock shift_clk_b0 -max 5.5 [get_ports scan_en]
   # partition, capture
   set_input_delay {*}$shift -min 0.0 [get_ports scan_en]
   set_input_delay {*}$shift -max 22.0 [get_ports scan_en]

At the top the launch is ``u_branch0``'s edge at the ``test_clk`` pin, so every group's registers
and clock gates take the change with hold against their edge before it and setup against their
next edge, at their own clock arrival. The partition states the change 0 to 19.5 ns after its
registers' arrival over its four places, and 2.5 ns more for the top's tree to its pin (review
case SE-2). Both sign-off configurations hold the same figures as the budgets of ``scan_en`` in
``capture``. With the enable free, ``capture`` also times the scan paths at the capture clocks,
the same paths and clocks as ``shift``.

The top's sign-off times the partitions by views written from the function constraints, in which
the enable is held, so it checks the enable only at the top's own registers (review case SE-1).
The flat timing (``check-flat-timing``) reads the top's constraints on both levels' netlists and
prints the enable's worst setup and hold at each group in ``capture``; ``make signoff`` runs it
at slow and fast and fails for a miss and for any mode and corner that does not finish.

Review
------

The changed constraints were reviewed from the specification, the port reference, the scan
description and the constraints alone: the change from shift to capture and back at each group,
at both corners, and the first and last shift cycles. The findings are SE-1 to SE-8 in the
design review, each with its fix and covering run. Two changed the constraints or the scan
description (SE-2, SE-5), one needed no change because the clock gates are the library's
integrated cells (SE-4), and the rest changed the documents.

Figures
-------

The flat timing of the top's layout of commit ``80ee6d2`` with its partitions' netlists, on
sign-off's extraction of both levels (``check-flat-timing``, ``capture``; the partition's layout
is release 1.2's). Worst slack of the enable's change at each group, in ns:

==================  ===========  ============  ===========  ============
group               hold, slow   setup, slow   hold, fast   setup, fast
==================  ===========  ============  ===========  ============
``u_branch0``       5.529        25.760        4.666        31.212
``u_branch1``       12.598       18.478        10.357       25.426
``u_branch2``       18.326       12.850        15.684       20.167
``u_branch3``       24.148       6.832         20.930       14.846
top                 23.614       6.411         23.927       11.496
==================  ===========  ============  ===========  ============

The hold at ``u_branch0``, the case with no margin by design at the documented latency (review
case SE-3), has 5.5 ns at slow and 4.7 ns at fast: the enable's tree from the pin is slower than
the shift clock's path to the partition's registers. The setup to the top's next edge, 15 ns after
the change, has 6.4 ns at slow, where the tree takes most of the rest. Capture's worst setup and
hold over all paths were +1.473 and +0.114 ns at slow, +2.449 and +0.032 ns at fast.

The check was seen failing on a change placed before ``u_branch0``'s edge: with the top's
``capture`` constraints copied and the enable's input delay set to -1.0 to -0.5 ns against
``shift_clk_b0``, the same run printed

::

   flat capture fast: scan_en to shift_clk_b0, hold -0.834 setup 37.212 ns
   FAIL flat_timing capture fast

and failed (the slow corner still passed that case by 0.029 ns).

Open: the launch at the group's edge
------------------------------------

Review case SE-6 asked whether the launch of an input delay against the propagated generated clock
``shift_clk_b0`` carries the generator's delay. It does. The top's ``capture`` timing at fast
reports

::

   20.000   20.000   clock shift_clk_b0 (rise edge)
    0.573   20.573   clock network delay (propagated)
    4.500   25.073 v input external delay

so the change is launched 0.573 ns later than the protocol places it, counted from the edge at the
``test_clk`` pin, and every hold of the enable reads that much better (setup that much worse).
The enable's hold at ``u_branch0`` keeps about 4.1 ns at fast without it. The top's branch links
are stated against the same clocks and read the same way. A launch clock of each group's waveform
with no latency (a virtual clock) would state the protocol exactly; it was not made in this
release.
