Hold cells of the mended top
============================

The mended RTL's first release candidate (run record Releases, section Release 1.5 candidate)
passed sign-off at both levels, but the project's hold-cell check failed at the top: 1,991 hold
cells, 2.978% of the cell area, against the specification's 2% (Hold buffers). Release 1.4's top
had 461, 1.696%. This record gives the cause, the change and the result.

Where the cells came from
-------------------------

The hold cells of the candidate's top databases, counted by the project's hold-cell rule
(instances named ``hold*`` and delay cells, spares apart) with a small script in the router's
shell on each stage's database of the release clone at ``4c390b1``:

=========  ==========  =========  ======
stage      hold cells  area um2   share
=========  ==========  =========  ======
cts        191         2,676      0.409%
groute     708         8,098      1.194%
route      708         8,098      1.194%
eco        1,991       20,621     2.978%
final      1,991       20,621     2.978%
=========  ==========  =========  ======

The routed ECO added 1,283 of them. Its log reads, on sign-off's extraction before its first
round: function and BIST hold +0.059 ns at the fast corner, shift and capture hold **-0.077 ns**
at the fast corner (first end ``u_status_counters.u_req_sync.meta``'s function input, timed in
shift mode), function setup -0.613 ns at slow (``scan_out[13]``, ``u_branch3/rst_n``).

Cause
-----

The ECO's round repairs setup and hold in one call. Where hold meets its target on the
extraction, the call aims only 0.02 ns past it; where hold misses, it aimed at the top's
``eco_hold_margin``, which was the full 0.1 ns of the repairs before routing. The router's hold
repair brings every end under its margin up to it in all eight scenes, and also pads ends that
meet the margin narrowly. With hold missed by 0.077 ns, the call counted 51 ends under 0.1 ns and
inserted 1,282 hold buffers; the worst hold after it read +0.107 ns at the stage and +0.100 ns at
sign-off. Release 1.4's top met hold on its extraction, so its ECO aimed at 0.02 ns. No log of the
layout of run 72 (1.735%) remains, so whether its extraction missed hold is not known; the commit
message of ``4d56972`` says it did not, which no kept run shows.

The miss is where the stages before the ECO repair no hold: on estimated wires they repair hold
to 0.1 ns in function mode (clock tree and global route) and, in shift mode, to 0.05 ns at the
scan data pins only (clock tree). A function input timed in shift mode, such as the synchronizer's
above, is first repaired by the ECO.

Change
------

Commit ``4d56972``: the top's ECO aims its hold repair at 0.02 ns (``eco_hold_margin`` in the
top's layout settings), as the partition's does. The stage's worst hold reads about 7 ps above
sign-off's (+0.107 against +0.100 ns on the candidate), which the 0.02 ns covers. No other
setting and no stage before the ECO changed: the routed DEF before the ECO is the candidate's
(md5 ``d22d5d9b12431821296fd29b297c65fa``).

Result
------

The ECO of the working build at ``4d56972`` counted 7 ends under 0.02 ns and inserted 487 hold
buffers, with the worst hold +0.078 ns after its first round. The project's hold-cell check on the
final database:

=====================================  ==================  ==================
source                                 candidate 4c390b1   4d56972
=====================================  ==================  ==================
SRAM BIST inputs                       1                   1
SRAM data and address inputs           5                   5
other                                  308                 26
paths across the partition boundary    749                 642
ports                                  440                 422
scan shift within a group              488                 99
total cells                            1,991               1,195
share of the cell area                 2.978% (FAIL)       1.745% (PASS)
=====================================  ==================  ==================

Sign-off's slack and electrical checks on that build (``--only slack,electrical``, own output
folder) passed: setup +0.067 ns, hold +0.078 ns, every pin within its limits. The release run of
this layout is in run record Releases, section Release 1.5.
