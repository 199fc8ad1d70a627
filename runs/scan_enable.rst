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
