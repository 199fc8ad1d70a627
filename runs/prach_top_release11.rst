Top: closure for release 1.1
============================

Release 1.0's top failed function and BIST setup at slow by 0.284 ns on nine endpoints, its hold
cells took 2.281% of its cell area, and its flat timing could not run in shift and capture. The
causes and their fixes have records of their own: the test-mode port delays (run record of the
test-mode protocol constraints), the routed repair's parasitics (run record of the routed repair
against sign-off's timing), one mode at a time in the routed repair (run record of the router's
scenes) and the partition's routed repair (run record of the partition's routed repair). This
record keeps the runs of the top that followed, and the two paths that the release left to read
again.

Runs
----

Each run rebuilt the top from synthesis and was timed by sign-off's slack and electrical checks
(function and BIST at slow for setup, at fast for hold; shift and capture passed in every run).

===  =======  ============================================================  =============  =============  ==================
run  commit   change                                                        ECO's own      sign-off       hold cells
===  =======  ============================================================  =============  =============  ==================
P    93a324f  protocol constraints, clock root; release 1.0's ECO stages    0.9 ns margin  +0.509/+0.056  0.665%
Q    650ff71  power combiner split; one ECO stage on sign-off's extraction  +0.339/+0.107  +0.460/+0.103  0.850%
R    0965afc  partition's routed repair and views; rounds read each SPEF    +0.013/+0.103  -0.077/+0.110  not run
S    52f00c4  ECO aims 0.1 ns past zero setup                               +0.155/+0.104  +0.147/+0.110  release 1.1 record
===  =======  ============================================================  =============  =============  ==================

Setup / hold in ns. Run Q's rounds were timed on stale wires (the SPEF naming fault), so its own
figure was not the one that sign-off would read; its final stage, which extracts afresh, read
+0.460 ns like sign-off. In run R the partitions' views changed (each corner's wires scaled as
sign-off scales them) and the rounds read every extraction; two rounds reached +0.013 ns by the
stage's timer, and sign-off read -0.077 ns on one endpoint:

::

   fail setup/func/slow_1p08V_125C: -0.076597 ns (at least 0),
     u_config_shadow.u_apb_reset.released$_DFF_PN0_/Q to g_port[3].u_port_register.cfg_step[46]$_DFFE_PP0P_/D;
     1 of 13745 endpoints miss

The path is the configuration load's enable, which fans out from the configuration shadow to the
four partitions' port registers across the die. On it an ``a22oi_1`` whose other inputs carry
0.79 and 1.39 ns of slew gave 0.29 ns at its output in sign-off against 0.11 ns in the router,
because sign-off's timer takes the worst input slew of a gate. Run S aims the rounds 0.1 ns past
zero; the same endpoint then read +0.276 ns, and the worst endpoint is ``scan_in[0]`` into
``u_branch0`` at +0.147 ns (function holds the scan ends to 3.9 ns).

Paths read again
----------------

``u_profile_input.word_data`` into the power combiner's first stage was -0.198 ns in release
1.0 (6.92 ns from clock to D at slow, 26 stages, nets of up to 0.48 ns slew on size-1 drivers).
The squarer's cross product is now two 4 x 8 products (specification, RTL freeze), and on run
S's layout, timed by sign-off:

===========================================  ===================  ===================  =========
path (slow, function)                        release 1.0          run P (old RTL)      run S
===========================================  ===================  ===================  =========
word_data into the first stage, slack        -0.198 ns            +0.888 ns            +1.106 ns
word_data into the first stage, clock to D   6.92 ns              not read             6.11 ns
first to second stage (branch_power), slack  not among the worst  not among the worst  +1.031 ns
===========================================  ===================  ===================  =========

The configuration acknowledge into ``u_branch3``'s port registers (-0.042 ns in release 1.0)
became the configuration load enable above: +0.510 ns in run P, -0.077 ns in run R, +0.276 ns
in run S. It stays the top's longest register path to the partitions' port registers, a
broadcast over the die, and the first place where the routed repair and sign-off part ways.

The core clock tree's root, ``core_clock_delay_2``, is a ``buf_16`` since run P: it drives
613 fF at 0.23 ns of slew at slow, where the ``buf_8`` drove 670 fF at 0.54 ns (specification,
Band insertion).

Release runs
------------

The layouts to be released were built from a clone of the project by make, and judged there with
the release bars (run record of the release, section Release 1.1). The first top, of commit
``bb3213d``, gave SIGNOFF PASS with 31 checks (function setup +0.174 ns at slow, hold +0.095 ns
at fast), and every project check and netlist simulation passed but the flat timing, in function
and BIST at slow:

::

   flat func slow: worst setup -0.081 ns, worst hold 0.112 ns (4 partitions, parasitics extracted)
   scan_out[12] (output)                   6.13    6.21   -0.08 (VIOLATED)
     capture reference u_branch0/...CLK at 2.397 ns, launch from the band at 2.949 ns

The flat design's mean clock arrival takes in the partitions' registers, so the port budgets
count from a partition's register, which shares only the tree's root with the band's launching
register and loses the 5% derates on the rest of both paths. The same output read +0.353 ns in
the top's sign-off, where the reference is one of the band's registers. The band itself is
balanced: at slow its mean arrival is 2.73 ns and the partitions' registers 2.52 to 2.70 ns
(pins at 1.35 to 1.53 ns plus 1.175 ns of insertion). The ECO now repairs the core's outputs
0.5 ns past their budgets (``eco_output_margin``; the constraints add it only when a flow asks),
and the release was built again from commit ``06088eb``.
