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

   # top, capture: shift_clk_b0_tester is a virtual clock with u_branch0's waveform
   set_input_delay -clock shift_clk_b0_tester -min 4.5 [get_ports scan_en]
   set_input_delay -clock shift_clk_b0_tester -max 5.5 [get_ports scan_en]
   # partition, capture
   set_input_delay {*}$shift -min 0.0 [get_ports scan_en]
   set_input_delay {*}$shift -max 22.0 [get_ports scan_en]

At the top the launch is ``u_branch0``'s edge at the ``test_clk`` pin, a virtual clock with that
group's waveform and no clock network (below, section Launch), so every group's registers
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
is release 1.2's), with the enable launched by the virtual clock of the constraints as committed here. Worst slack of the enable's
change at each group, in ns:

==================  ===========  ============  ===========  ============
group               hold, slow   setup, slow   hold, fast   setup, fast
==================  ===========  ============  ===========  ============
``u_branch0``       4.084        27.068        4.033        31.785
``u_branch1``       11.227       19.861        9.755        26.031
``u_branch2``       16.937       14.214        15.075       20.763
``u_branch3``       22.778       8.215         20.329       15.451
top                 22.225       7.775         23.317       12.092
==================  ===========  ============  ===========  ============

The hold at ``u_branch0``, the case with no margin by design at the documented latency (review
case SE-3), has 4.1 ns at slow and 4.0 ns at fast: the enable's tree from the pin is slower than
the shift clock's path to the partition's registers. The setup to the top's next edge, 15 ns after
the change, has 7.8 ns at slow, where the tree takes most of the rest. Capture's worst setup and
hold over all paths were +1.473 and +0.114 ns at slow, +2.449 and +0.032 ns at fast.

The check was seen failing on a change placed before ``u_branch0``'s edge: with the top's
``capture`` constraints copied and the enable's input delay set to -1.0 to -0.5 ns against the
launch clock, the same run printed

::

   flat capture slow: scan_en to shift_clk_b0, hold -1.416 setup 33.068 ns
   FAIL flat_timing capture slow
   flat capture fast: scan_en to shift_clk_b0, hold -1.467 setup 37.785 ns
   FAIL flat_timing capture fast

and failed.

Launch
------

Review case SE-6 asked whether the launch of an input delay against the propagated generated clock
``shift_clk_b0`` carries the generator's delay. It did. The top's ``capture`` timing at fast
reported

::

   20.000   20.000   clock shift_clk_b0 (rise edge)
    0.573   20.573   clock network delay (propagated)
    4.500   25.073 v input external delay

so the change was launched later than the protocol places it, counted from the edge at the
``test_clk`` pin, and every hold of the enable read better by the generator's delay (1.45 ns at
slow, 0.63 ns at fast at ``u_branch0``, by the two flat runs). The same launch also let sign-off
count the branch links of ``u_branch0`` from the top's registers that the enable reaches, and
its sdc check failed them in ``capture`` (``fe0_iq[0]`` and 42 more at 2.512 to 3.512 ns against
the mean arrival, against the budget of 4.5 to 5.5 ns). The enable is now launched by a virtual
clock with ``u_branch0``'s waveform and no network. The top's branch links are still stated
against the groups' own shift clocks, so their holds carry the same delay; that stays open.
