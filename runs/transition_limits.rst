Transition limits
=================

Every mode at both levels now limits the transition at data pins to 1.0 ns and on clock paths to
0.5 ns (specification, Transition limits), and both sign-off configurations hold the data limit
as ``max_slew_ns``. Before, no constraint set a limit and sign-off's electrical check held every
pin only to the library's 2.507 ns at slow.

Release 1.1 against the limits
------------------------------

Sign-off's electrical check was run alone (``--only electrical``) on release 1.1's final layouts
with the new constraints. It failed at both levels:

::

   prach_branch  fail slew/func/slow_1p08V_125C: 504 pins over; worst rebuffer4261/A 2.315 ns (at most 1)
                 fail capacitance/capture/slow_1p08V_125C: 3 pins over; worst rebuffer706/Y 350.3 fF (at most 300)
                 fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   prach_top     fail slew/func/slow_1p08V_125C: 102 pins over; worst max_cap14791/A 2.318 ns (at most 1)
                 fail capacitance/capture/slow_1p08V_125C: 2 pins over; worst rebuffer13700/X 359.4 fF (at most 300)

The worst transitions by net class, from ``scripts/slew_classes.tcl`` on the same layouts (the
flow's extraction, scaled as sign-off scales it, ``capture`` at slow, where ``scan_en`` is free):

=============  =========================  =========================
class          partition: worst, nets     top: worst, nets
               over 1.0 ns                over 1.0 ns
=============  =========================  =========================
clock          0.368 ns, 0                0.093 ns, 0
configuration  0.921 ns, 0                0.800 ns, 0
scan enable    2.308 ns, 8                2.314 ns, 13
scan data      1.005 ns, 2                1.007 ns, 6
other data     1.833 ns, 14               1.673 ns, 11
=============  =========================  =========================

Of the partition's 504 pins over the limit, 276 are flops' ``RESET_B`` and 21 ``SCE``; the rest
are the buffers and inverters ahead of them. The router's timer gives the tie nets no transition
(they carry constants), so the survey's tie class reads 0.82 ns where sign-off read 1.68 ns.

Causes and fixes
----------------

The scan enable's tree. ``scan_en`` was held by case analysis in every mode, so no repair saw its
tree, which reached 2.3 ns at both levels (``rebuffer4261/A`` and ``max_cap14791/A`` above are on
it). Capture now times the enable (run record Scan enable), and placement repairs its tree with the
enable free (``repair_scan_enable``).

The tie cells' trees. Synthesis ties every flop without a reset to one tie cell, and placement
strung that net over the partition through 526 buffers and inverters. The router takes it as a
constant and never repaired its transitions. Each tie now drives at most eight loads within a
40 um tile, with no buffer behind it (``cluster_tie_loads``). Done at placement it took the
partition's clock insertion from 1.12 to 1.22 ns at the clock stage, so it runs at global route.

Detours round the SRAM stack. The partition's lanes 1 and 2 banks stand 9 um apart, with no
vertical routing layer over them, so a net between the north and south halves routes through the
east column. Such nets were up to five times longer than their pins' box (2.1 to 2.6 mm for boxes
of 230 to 830 um), and a buf_16 at one end still gave 1.27 ns at the other. A wire limit in the
repairs only strung weak buffers along the straight line over the banks (setup -1.79 ns at the
ECO). The routed ECO now buffers each such net on the far side of its detour once its load is
over 0.8 ns (``repair_detours``): 30 buffers in the first round and 11 in the second, and the
partition's transition violations went from 111 to none.

Repair margins. The repairs before routing aimed at the library's limit with a 60% margin (about
1.0 ns); they now aim 20% inside the constraints' 1.0 ns. The routed ECO repeats its rounds until
no transition is over a limit in any mode at either corner.

Two side effects were found and undone. The tree builder takes its leaves' aim from the
constraints' clock-path limit (167 ps against 0.5 ns, where the libraries' pace gave 84 ps), so
both levels give it the 84 ps again. The top cut long wires at global route as well as at
placement once its repair settings were shared, which added 4,164 buffers and left -1.35 ns of
setup at global route; it cuts them at placement only, as before.

Clock-path check
----------------

``check-clockslew`` printed ``NO LIMIT`` and passed wherever the constraints set no clock-path
limit, so it judged nothing at every mode and corner. It now fails there. Run on release 1.1's
partition with release 1.1's constraints (function, slow):

::

   prach_branch func slow: 3138 clock network pins, parasitics extracted, propagated clocks
   worst clock pin slew 0.368 ns at g_lane[0].u_lane.u_bank.u_macro/A_BIST_CLK
   FAIL clock_slew func slow: the constraints set no set_max_transition -clock_path, so no pin is judged

with exit status 1. With the new constraints the same layout passes (``limits: clk_core 0.5``).

Release 1.2's layouts
---------------------

The worst transitions by net class after the change (``scripts/slew_classes.tcl``, the flow's
extraction scaled as sign-off scales it, ``capture`` at slow; the partition of commit ``338f107``,
the top of commit ``80ee6d2``):

=============  =========================  =========================
class          partition: worst, nets     top: worst, nets
               over 1.0 ns                over 1.0 ns
=============  =========================  =========================
clock          0.352 ns, 0                0.234 ns, 0
configuration  0.669 ns, 0                3.257 ns, 1
scan enable    0.793 ns, 0                0.693 ns, 0
scan data      0.785 ns, 0                1.049 ns, 1
other data     0.804 ns, 0                2.666 ns, 13
=============  =========================  =========================

The partition passes sign-off's electrical check in every mode at every corner. Its cost: 23,662
placed cells against 23,111 at release 1.1, 396,523 um2 of cells against 388,131 (5,891 um2 of it
spares), setup +0.694 ns against +0.543 ns and hold +0.077 ns against +0.069 ns, all by sign-off.

The top does not pass. Sign-off of its layout of commit ``80ee6d2`` read 36 pins over the limit at
slow, 11 at typical and 3 at fast, and 2 over their 300 fF load limit:

::

   fail slew/func/slow_1p08V_125C: 36 pins over; worst u_branch1/cfg_step[23] 3.252 ns (at most 0.9978)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst max_length11732/X 482.8 fF (at most 300)

They lie on nets of about 1.5 mm between the partitions' south pins and the band, driven by a
partition's output or by weak cells of the band, and on the configuration broadcast. Three
attempts at the top's routed repair, each on a full rebuild:

===============================================================  ===========  ============================
attempt                                                          setup, ECO   transitions over the limit
                                                                              at the ECO's end
===============================================================  ===========  ============================
repair rounds with the 0.8 ns aim, repair_design alone (run 4)   +0.171 ns    7 (four rounds)
buffers placed by the extraction, far side or beside the         -0.428 ns    25 (run 9)
driver (runs 9 and 10)                                           +0.095 ns    5 (run 10)
buffer-only trials after the rounds, each kept only within 10    +0.079 ns    35 (run 12): a trial took them
ps of timing (run 12, commit ``80ee6d2``)                                     to 17 at -31 ps and was taken back
===============================================================  ===========  ============================

The ECO's setup includes its 0.5 ns margin on the core's outputs; sign-off read +0.017 ns of setup
and +0.032 ns of hold on run 12's layout. The runs differ more than their changes would explain:
the top's layout moves with every rebuild of the partition's views, and the routed repair's
rounds gain or lose 0.2 to 0.8 ns of setup as they take up the band's congestion in its middle,
where global routing overflows (8,884 to 13,033 overflow at the rebuilds, 9,135 at release 1.1).
A trial with the tolerance widened to 60 ps under the ECO's setup aim was started on run 12's
routed database and had not ended when this record was written.
