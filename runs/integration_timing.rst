Integration timing from the hand-off
====================================

The top of release 1.2 was timed as the chip will time it, from the hand-off alone. Each session
reads the kit's LEF and Liberty, the partition's LEF and Liberty from the partition's hand-off,
and the top's netlist, SPEF and written constraints from the top's hand-off, and nothing of the
build folder. There is one router session for each mode at the slow and fast corners, and the
worst setup and hold slack of each is set beside the figures of the top's sign-off report.

::

   make handoff LEVEL=prach_branch       build/handoff/prach_branch: 28 files and manifest.md5
   make handoff LEVEL=prach_top          build/handoff/prach_top: 29 files and manifest.md5
   make handoff-timing LEVEL=prach_top   timing.rst: 8 rows, 4 differences over 20 ps

All three ran at commit ``a906a3b`` in the clone of release 1.2's release run, on the layouts
that it judged (run record Hand-off, section Release 1.2). The sign-off report is that release
run's report of the top. A first trial at commit ``48e28f1`` on the same layouts, in a
development build, wrote one constraint file a mode in a session of both corners; its findings
are kept below, where they led to the files of one corner each.

Results
-------

A difference is the slack from the views less sign-off's, in ps.

=============  ==============  ================  ==========  =============  =================  ==========
mode           setup, views    setup, sign-off   difference  hold, views    hold, sign-off     difference
=============  ==============  ================  ==========  =============  =================  ==========
func, slow     0.107 ns        0.100 ns          +7.8        0.325 ns       0.325 ns           +0.0
func, fast     2.351 ns        2.375 ns          -24.2       0.101 ns       0.100 ns           +1.3
bist, slow     0.107 ns        0.100 ns          +7.8        0.325 ns       0.325 ns           +0.0
bist, fast     2.351 ns        2.375 ns          -24.2       0.101 ns       0.100 ns           +1.3
shift, slow    1.377 ns        1.377 ns          -0.3        0.325 ns       0.325 ns           +0.0
shift, fast    2.503 ns        2.527 ns          -24.1       0.109 ns       0.109 ns           +0.0
capture, slow  1.376 ns        1.377 ns          -0.4        0.325 ns       0.325 ns           +0.0
capture, fast  2.503 ns        2.527 ns          -24.1       0.109 ns       0.109 ns           +0.0
=============  ==============  ================  ==========  =============  =================  ==========

Every slack is positive. The four differences over 20 ps are setup at the fast corner, and each
of the four worst paths from the views ends at an output port.

Setup at fast, function and BIST
--------------------------------

The paths below were read in the first trial, whose figures were 2.347 ns in function and BIST
and 2.501 ns in shift and capture; the files of one corner each name the corner's own reference
register and gave 2.351 and 2.503 ns, as the trial predicted. The views' worst path ends at
``scan_out[11]`` and sign-off's at ``u_record_fifo.held[6]``. The
views time that register at 2.380 ns, 4.8 ps from sign-off, and sign-off times ``scan_out[11]``
at 2.413 ns, 66 ps better than the views. The difference lies in the required time of the output
budget, which counts from a register's clock pin (the mean clock arrival):

::

   views      9.058 ^ u_correlation_output0.out_data[106]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
             -0.240    8.818   clock uncertainty
              0.066    8.884   clock reconvergence pessimism
             -3.900    4.984   output external delay
              2.347   slack (MET)

   sign-off  slack max output setup 1 2.413368 scan_out[11] u_correlation_output2.tag_error$_DFF_PP0_/Q

The router's timer times the clock path to the reference register as a capture path, with the
early derate (1.218 ns at fast) and the credit of the clock path that the two registers share
(0.066 ns). Sign-off's timer takes the reference register's late arrival (1.351 ns, the figure
in its own report of ``det_ready`` to ``u_record_fifo.held[6]``) with no credit. That is 62 ps of
the 66. The other 4 ps are the reference register itself: the written constraints name
``u_correlation_output0.out_data[106]``, the register nearest the mean at both corners of the
session that wrote them, and sign-off's session of the fast corner names
``g_port[2].u_port_register.cfg_windows[1]``. With sign-off's register the views gave 2.351 ns.

Setup at fast, shift and capture
--------------------------------

Both worst paths end at ``jtag_tdo``, at 2.501 ns from the views and 2.527 ns by sign-off. The
cause is the same: the views take the reference register's early arrival (0.364 ns, with 0.015 ns
of credit), and sign-off's required time matches the register's late arrival (0.405 ns). With
sign-off's reference register (``u_jtag_tap.bank_fail_held[8]`` in place of
``u_jtag_tap.u_status_sync.meta[1]``) the views gave 2.503 ns.

The same views in sign-off's timer
----------------------------------

To separate the views from the timers, the first trial's files were read in sign-off's timer (OpenROAD),
one session for each mode and corner, with every endpoint's worst slack set beside sign-off's
own list:

=============  ============  ============  =================================================
mode, corner   setup         hold          endpoints off sign-off by more than 20 ps
=============  ============  ============  =================================================
func, slow     0.100 ns      0.325 ns      none of 31,545 (largest 7.4 ps)
func, fast     2.378 ns      0.097 ns      none of 31,545 (largest 3.6 ps)
bist, slow     0.100 ns      0.325 ns      none of 31,539 (largest 7.4 ps)
bist, fast     2.378 ns      0.097 ns      none of 31,539 (largest 3.6 ps)
shift, slow    1.377 ns      0.325 ns      952: the top group's ports (below)
shift, fast    2.525 ns      0.109 ns      none of 30,328 (largest 5.2 ps)
capture, slow  1.377 ns      0.325 ns      7,190: the top group's ports and ``scan_en``
capture, fast  2.525 ns      0.109 ns      12,476: ``scan_en``, setup and hold at 6,238 pins
=============  ============  ============  =================================================

At slow the worst slacks equal sign-off's to the last digit that it reports, and at fast they
lie within 3.6 ps. The hand-off's netlist, parasitics and models therefore reproduce sign-off,
and the four differences of the first table come from the router's timer. In the router's
sessions single endpoints differ by more: every output port by the spread between the early and
the late arrival at its reference register, less the shared credit (``fe3_ready`` 0.127 ns at
fast and 0.289 ns at slow for setup, 0.119 and 0.273 ns for hold), and some register paths by up
to 29 ps (hold of ``g_hypothesis[2].g_compare.u_accumulator.c_data[50]`` at slow, 23 ps on
``u_mbist_controller.state[0]`` at fast). Sign-off's timer on the views reads the latter within
1 ps of sign-off (0.2798 ns on ``u_mbist_controller.state[0]``), so they too belong to the timer.
Why the router's timer differs on register paths was not traced.

The written test-mode constraints
---------------------------------

In the first trial the remaining differences lay in the written constraints of ``shift`` and
``capture``. The hand-off wrote each mode in one session of both corners, and in such a session
the constraints cannot take one corner's mean clock arrival, so they kept their bounds. Sign-off
reads the sources one corner a session and widens them where that corner's arrival calls for it:

* The top group's ports. Written: inputs 1.5 to 4.5 ns and outputs 5.5 to 8.5 ns after the top's
  registers' mean arrival. Sign-off at slow, where those registers clock 3.415 ns after the edge:
  inputs from 1.085 ns and outputs to 8.915 ns, the protocol's own figures. The written file
  leaves 0.415 ns of the protocol's window untimed at slow, on the inputs' hold and the outputs'
  setup (``apb_prdata``, ``u_branch0/scan_in``).
* ``scan_en`` in ``capture``. Written: 4.5 to 5.5 ns after ``shift_clk_b0_scan_en``, the
  protocol's change. Sign-off: 4.5 to 7.915 ns at slow and 2.955 to 5.955 ns at fast, the top
  group's bounds counted from its registers. The enable's setup reads 2.42 ns better from the
  views at slow, and its hold 1.55 ns better at fast, at every ``SCE`` pin.

::

   hand-off  set_input_delay 4.5000 -clock [get_clocks {shift_clk_b0_scan_en}] -min -add_delay [get_ports {scan_en}]
             set_input_delay 5.5000 -clock [get_clocks {shift_clk_b0_scan_en}] -max -add_delay [get_ports {scan_en}]
   sign-off  set_input_delay 2.955338 -clock [get_clocks {shift_clk_b0_scan_en}] -min -add_delay [get_ports {scan_en}]
   (fast)    set_input_delay 5.955338 -clock [get_clocks {shift_clk_b0_scan_en}] -max -add_delay [get_ports {scan_en}]

The hand-off now writes one file for each mode and corner, each in a session of that corner
(``prach_top_capture_fast.sdc`` and so on), and its files carry sign-off's figures::

   capture, slow  set_input_delay 4.5000 ... -min ... [get_ports {scan_en}]
                  set_input_delay 7.916000421 ... -max ... [get_ports {scan_en}]
   capture, fast  set_input_delay 2.956075002 ... -min ... [get_ports {scan_en}]
                  set_input_delay 5.956075002 ... -max ... [get_ports {scan_en}]

The endpoint comparison in sign-off's timer was not repeated on these files.

What was not checked
--------------------

The typical corner was not timed from the views, and no constraint file is written for it. The top's own timing models in the hand-off
were not used by these sessions and were not compared with the netlist. The endpoint comparison
and the sessions in sign-off's timer were run by hand with the same reads as the hand-off timing;
they are not part of the project's scripts.

Release 1.5
-----------

Release 1.5's top was timed from its hand-off and the partition's, at commit ``36befad`` in the
clone of its release run, against that run's sign-off report of the top:

::

   make handoff-timing LEVEL=prach_top     timing.rst: 8 rows, 2 differences over 20 ps

=============  ==============  ================  ==========  =============  =================  ==========
mode           setup, views    setup, sign-off   difference  hold, views    hold, sign-off     difference
=============  ==============  ================  ==========  =============  =================  ==========
func, slow     0.072 ns        0.067 ns          +5.0        0.283 ns       0.283 ns           -0.4
func, fast     2.283 ns        2.282 ns          +1.4        0.078 ns       0.078 ns           -0.0
bist, slow     0.072 ns        0.067 ns          +5.0        0.283 ns       0.283 ns           -0.4
bist, fast     2.312 ns        2.330 ns          -18.3       0.078 ns       0.078 ns           -0.0
shift, slow    1.525 ns        1.568 ns          -42.7       0.283 ns       0.283 ns           -0.4
shift, fast    2.312 ns        2.330 ns          -18.3       0.078 ns       0.078 ns           -0.0
capture, slow  1.525 ns        1.568 ns          -42.7       0.283 ns       0.283 ns           -0.4
capture, fast  2.312 ns        2.330 ns          -18.3       0.078 ns       0.078 ns           -0.0
=============  ==============  ================  ==========  =============  =================  ==========

Every slack is positive. The two differences over 20 ps are at ``jtag_tdo``, the worst endpoint
in shift and capture at slow both from the views and in sign-off's report. Its path was read in
both: the data arrive at 7.384 ns in each, and the required time differs in the clock arrival at
the budget's reference register, ``u_test_clock_generator.aligned``: 11.078 ns from the views
against 11.191 ns in sign-off, of which the views take back 0.071 ns as reconvergence
pessimism and sign-off none, 42 ps in all. The clock tree's stages are each a few ps faster from
the views; why was not looked into. The differences of 18 ps at fast are also at ``jtag_tdo``,
which from the views is the worst setup endpoint in BIST, shift and capture. The other changed
paths were not read one by one; sign-off's slack check on the same layout passed in every mode
at both corners.

Release 1.4
-----------

Release 1.4's top was timed from its hand-off and the partition's, at commit ``fde42f4`` in the
clone of its release run, against that run's sign-off report of the top:

::

   make handoff-timing LEVEL=prach_top     timing.rst: 8 rows, 2 differences over 20 ps

=============  ==============  ================  ==========  =============  =================  ==========
mode           setup, views    setup, sign-off   difference  hold, views    hold, sign-off     difference
=============  ==============  ================  ==========  =============  =================  ==========
func, slow     0.129 ns        0.128 ns          +1.2        0.320 ns       0.320 ns           -0.1
func, fast     2.434 ns        2.432 ns          +1.5        0.099 ns       0.098 ns           +0.3
bist, slow     0.129 ns        0.128 ns          +1.2        0.320 ns       0.320 ns           -0.1
bist, fast     2.434 ns        2.432 ns          +1.5        0.099 ns       0.098 ns           +0.3
shift, slow    1.409 ns        1.410 ns          -1.5        0.316 ns       0.314 ns           +1.6
shift, fast    2.481 ns        2.508 ns          -27.0       0.095 ns       0.094 ns           +1.0
capture, slow  1.015 ns        1.017 ns          -1.8        0.316 ns       0.314 ns           +1.6
capture, fast  2.481 ns        2.508 ns          -27.0       0.095 ns       0.094 ns           +1.0
=============  ==============  ================  ==========  =============  =================  ==========

Every slack is positive. The two differences over 20 ps are at ``jtag_tdo``, the worst endpoint
from the views in shift and capture at fast, an output whose budget counts from a reference
register as in the cause found above. The function and BIST differences at fast, which release
1.2 and 1.3 had at ``scan_out[11]``, are within 2 ps here, where the worst endpoint at fast is a
register (``u_record_fifo.held[6]``) and ``scan_out[14]`` comes 20 ps after it.
The worst setup at slow in capture is a clock gate's test enable
(``u_correlation_output2.u_word_gate.u_cell/SCE``, +1.015 ns). The other changed paths were not
read one by one; sign-off's slack check on the same layout passed in every mode at both corners.

Release 1.3
-----------

Release 1.3's patched top was timed the same way from its own hand-off
(``build/handoff/prach_top_eco``) and the partition's, at commit ``c97cc6c`` in the clone of its
release run, against that run's sign-off report of the top:

::

   make eco-handoff-timing     timing.rst: 8 rows, 4 differences over 20 ps

=============  ==============  ================  ==========  =============  =================  ==========
mode           setup, views    setup, sign-off   difference  hold, views    hold, sign-off     difference
=============  ==============  ================  ==========  =============  =================  ==========
func, slow     0.106 ns        0.098 ns          +7.8        0.325 ns       0.325 ns           +0.0
func, fast     2.351 ns        2.375 ns          -23.8       0.101 ns       0.100 ns           +1.2
bist, slow     0.106 ns        0.098 ns          +7.8        0.325 ns       0.325 ns           +0.0
bist, fast     2.351 ns        2.375 ns          -23.8       0.101 ns       0.100 ns           +1.2
shift, slow    1.389 ns        1.389 ns          -0.4        0.325 ns       0.325 ns           +0.0
shift, fast    2.503 ns        2.527 ns          -24.1       0.109 ns       0.109 ns           +0.0
capture, slow  1.389 ns        1.389 ns          -0.4        0.325 ns       0.325 ns           +0.0
capture, fast  2.503 ns        2.527 ns          -24.1       0.109 ns       0.109 ns           +0.0
=============  ==============  ================  ==========  =============  =================  ==========

Every slack is positive. The worst endpoints are release 1.2's (``scan_out[11]`` in function and
BIST at fast, ``jtag_tdo`` in shift and capture at fast, ``g_port[3].u_port_register.cfg_step[47]``
in function at slow), so the four setup differences at fast have the cause found above. The
changed paths were not read one by one from the views; sign-off's slack check on the same layout
passed in every mode at both corners.
