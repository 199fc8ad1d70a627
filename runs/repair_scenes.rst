Routed repair across modes: a probe of the router's scenes
==========================================================

Release 1.0 repaired the routed top in two stages of one mode each, capture's and then
function's, and each left the other mode's damage unseen: capture's hold cells on the branch
links cost function 0.28 ns of setup. The router reads constraints into named modes
(``read_sdc -mode``) and times each mode and corner pair as a scene (``define_scene``). A small
run found out whether its repairs weigh every scene of a session.

Probe
-----

A block of 281 cells (47 registers) was synthesized and placed in the kit, and timed in two
modes. ``func`` ran a 2.3 ns clock with an input delay that leaves +0.158 ns of setup. ``test``
clocked the same registers with late capture clocks (0.3 to 0.7 ns), so hold failed on paths
that function needs fast, and one of them (``side_q``) can't meet both. Four scenes (each mode at
slow and fast) were repaired in one session and compared with the practice of one mode at a
time:

==================================  ================  ================  ===============
state                               func slow setup   test slow hold    test fast hold
==================================  ================  ================  ===============
placed                              +0.158            -0.562            -0.642 (31 ends)
all scenes, hold repair             +0.014            +0.144            -0.345 (4 ends, ``side_q``)
all scenes, hold then setup         +0.027            +0.133            -0.350
routed, then routed repair          +0.022            +0.119            -0.356
test alone, hold repair             -1.079 (15 ends)  +0.452            +0.016
then function alone, setup repair   +0.144            -0.562            -0.642
==================================  ================  ================  ===============

Slacks in ns. With every scene loaded, hold repair fixed what it could without breaking the
other mode's setup and left the ends that can't meet both (``side_q``) failing rather than
trade function for them. Setup repair kept the test mode's hold: it took back a try that had
removed hold cells ("timed in full, it ended worse"). One mode at a time, test's hold repair
cost function 1.079 ns, and function's setup repair then removed those hold cells again.

Limits seen: hold repair keeps each path's setup at or above the smaller of 0 and the design's
worst setup slack, so where function already misses, it spends function's spare slack down to
that worst (a second probe at a 2.0 ns clock, -0.824 ns before repair). One merged mode, with
both clocks on one port, gave the same figures as the two-mode session. Which scene is current
made no difference. The probe had no clock tree and no power grid.

Use in the flow
---------------

The top's ECO is one stage (``flow/prach_top/eco.tcl``) that reads ``func``, ``bist``,
``shift`` and ``capture`` as modes and defines each at slow and fast as a scene, with the
libraries of that corner and the parasitics extracted as sign-off extracts them (run record of
the routed repair against sign-off's timing). The stage's libraries are read without corners
for that session (``::level(scene_stages)``). On the top of run P's route it took one round
and 1.9 minutes at 8 threads and ended with every scene met:

=========  ======================  =====================  =====================  ====================
mode       setup at slow, before   setup at slow, after   hold at fast, before   hold at fast, after
=========  ======================  =====================  =====================  ====================
func       -0.504                  +0.175                 +0.026                 +0.105
bist       -0.504                  +0.175                 +0.026                 +0.105
shift      +1.083                  +0.467                 +0.039                 +0.108
capture    +1.083                  +0.467                 +0.039                 +0.108
=========  ======================  =====================  =====================  ====================

Shift and capture gave up 0.6 ns of their setup slack at slow, which they can afford; the stage
reports its slack per scene in its log.
