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
