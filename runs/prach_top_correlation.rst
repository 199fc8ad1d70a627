Top: routed repair against sign-off's timing
============================================

The top's routed repair (stages eco_capture and eco) timed its wires with the router's own
extraction, one set of parasitics for both corners, and made up for the distance to sign-off
with a flat setup margin of 0.9 ns in function and 0.5 ns in capture. Its own report of the
final layout of commit 2464d21 read -0.176 ns of setup at slow, and sign-off of that layout
failed function setup by 0.284 ns, on fe0_valid into u_branch0. All figures below that name
sign-off come from that sign-off run.

Correlation
-----------

Sign-off extracts the layout once in OpenROAD, with the kit's rules and via resistances of 22
(Cont), 20 (Via1 to Via4), 4 (TopVia1) and 2.2 ohm (TopVia2), and times each corner on that
extraction with every capacitance scaled by 1.12 at slow and 0.88 at fast, resistance
unscaled. The final layout's database was timed in a router session with both corners loaded,
in each of the four modes, with three sets of parasitics:

* repair's: the router's extraction with the kit's rules, the same at both corners, as the
  routed repair read it. The repair priced only the nets near its worst slack exactly (the
  rest within about 2%) and read its constraints on estimated wires, where this set extracts
  every net exactly and reads the constraints afterwards.
* scaled: the same extraction with sign-off's via resistances and corner scales.
* sign-off's: the layout's DEF extracted by OpenROAD as sign-off extracts it, read per corner
  with the scaled capacitance (``extract_corners`` in ``flow/lib/kit.tcl``).

``scripts/timing_correlation.tcl`` writes the worst slack of every endpoint for one layout,
mode and set of parasitics, and ``scripts/timing_correlation.py`` compares it with sign-off's
``sta.tsv`` of the same mode, over the worst 20 endpoints of either timer on each side and
corner. Function and BIST read the same figures, as do shift and capture (within 1 ps):

==============  ======  =======  ========  ===================  ========  ===================
modes           corner  check    sign-off  repair's: worst,     scaled:   sign-off's: worst,
                                           largest difference   largest   largest difference
==============  ======  =======  ========  ===================  ========  ===================
func, bist      slow    setup    -0.284    -0.243, +0.524       -0.191    -0.287, +0.021
func, bist      slow    hold     +0.358    +0.357, -0.007       +0.015    +0.358, +0.011
func, bist      fast    setup    +2.408    +2.319, -0.164       -0.062    +2.417, -0.054
func, bist      fast    hold     +0.109    +0.104, -0.021       -0.045    +0.111, -0.005
shift, capture  slow    setup    +1.118    +1.347, +0.289       -0.037    +1.118, +0.001
shift, capture  slow    hold     +0.229    +0.190, -0.155       -0.164    +0.231, -0.144
shift, capture  fast    setup    +2.575    +2.546, -0.108       -0.024    +2.551, -0.024
shift, capture  fast    hold     +0.097    +0.072, -0.082       -0.066    +0.079, -0.062
==============  ======  =======  ========  ===================  ========  ===================

Slacks are in ns, and a difference is the router's slack less sign-off's on the same endpoint.
The worst 20 setup endpoints of function at slow, by sign-off:

==========================================================  ========  ===============  =================
endpoint                                                    sign-off  repair's (diff)  sign-off's (diff)
==========================================================  ========  ===============  =================
u_branch0/fe_valid                                          -0.284    -0.243 (+0.041)  -0.287 (-0.003)
u_branch1/fe_valid                                          -0.266    -0.217 (+0.049)  -0.269 (-0.003)
u_branch3/fe_valid                                          -0.261    -0.219 (+0.041)  -0.264 (-0.003)
u_branch2/fe_valid                                          -0.210    -0.163 (+0.048)  -0.213 (-0.003)
u_power_combiner.middle[1][15]$_DFF_P_/D                    -0.198    -0.002 (+0.196)  -0.198 (-0.000)
u_power_combiner.middle[1][16]$_DFF_P_/D                    -0.198    -0.002 (+0.196)  -0.198 (-0.000)
g_port[3].u_port_register.cfg_window_reps[0]$_DFFE_PP0P_/D  -0.042    +0.422 (+0.463)  -0.043 (-0.001)
g_port[3].u_port_register.cfg_step[9]$_DFFE_PP0P_/D         -0.029    +0.485 (+0.515)  -0.029 (+0.001)
g_port[3].u_port_register.cfg_step[2]$_DFFE_PP0P_/D         -0.029    +0.412 (+0.441)  -0.030 (-0.001)
g_port[3].u_port_register.cfg_step[47]$_DFFE_PP0P_/D        +0.057    +0.482 (+0.425)  +0.058 (+0.001)
g_port[3].u_port_register.cfg_windows[2]$_DFFE_PP0P_/D      +0.075    +0.581 (+0.506)  +0.075 (+0.000)
g_port[3].u_port_register.cfg_step[46]$_DFFE_PP0P_/D        +0.090    +0.615 (+0.524)  +0.090 (+0.000)
g_port[2].u_port_register.cfg_step[9]$_DFFE_PP0P_/D         +0.156    +0.653 (+0.497)  +0.157 (+0.001)
u_power_combiner.middle[1][14]$_DFF_P_/D                    +0.162    +0.348 (+0.186)  +0.162 (-0.000)
u_record_fifo.head[50]$_DFFE_PP_/D                          +0.164    +0.284 (+0.119)  +0.161 (-0.004)
g_port[2].u_port_register.cfg_windows[2]$_DFFE_PP0P_/D      +0.178    +0.699 (+0.520)  +0.179 (+0.001)
u_branch3/rst_n                                             +0.184    +0.340 (+0.156)  +0.205 (+0.021)
g_port[2].u_port_register.cfg_step[47]$_DFFE_PP0P_/D        +0.203    +0.619 (+0.416)  +0.204 (+0.001)
g_port[3].u_port_register.cfg_step[4]$_DFFE_PP0P_/D         +0.215    +0.680 (+0.466)  +0.212 (-0.003)
g_port[3].u_port_register.cfg_step[62]$_DFFE_PP0P_/D        +0.227    +0.681 (+0.453)  +0.227 (-0.001)
==========================================================  ========  ===============  =================

Causes
------

Four differences were found, in this order of size:

* Corner scale. The repair read nominal capacitance at both corners. At slow that made the
  configuration load from u_config_shadow.cfg_ack to the port registers, long nets with weak
  drivers, up to 0.52 ns faster than sign-off, and the power combiner's path 0.20 ns. At fast
  it read the scan outputs up to 0.16 ns slower.
* Extraction engine. With the same rules, the router's extraction has 1.8% more capacitance in
  total than OpenROAD's and about 5% more on the short nets of a logic path, so the scaled
  set read u_power_combiner.middle[1][15] 0.19 ns slower than sign-off. OpenROAD's extraction
  of the router's DEF equals sign-off's SPEF line for line after the header, in 30 s on one
  thread. The platform's technology LEF already gives the via resistances above, so setting
  them changed no figure here, but the flow sets them anyway.
* Port reference. The helper that the constraints use takes each port delay from the register
  nearest the tree's mean arrival, chosen when the constraints are read. The repair read them
  on estimated wires, and on a first trial layout that put the branch links 0.097 ns better
  than with the constraints read on extracted wires (+0.032 against -0.065 ns on
  u_branch3/fe_valid).
* Reconvergence credit. On identical parasitics, the router reads port paths on the generated
  shift clocks (dl_in into the feedthrough, det_ready, the branch links) 0.144 ns lower in setup
  and hold at slow and 0.062 ns at fast. That is the early and late spread of the test clock's
  tree and the divider register (0.147 ns at slow), which sign-off credits and the router does
  not, so the router is pessimistic there. The scan outputs in function at fast read 33 to
  54 ps lower for the same kind of reason. Forcing sign-off's reference register into the
  router's session left them 35 ps apart, with 2.4 ns of slack. Timing each corner in a session
  of its own moved neither by more than 7 ps.

Repair
------

The ECO stages now extract through ``extract_corners``, read the constraints again so that port
delays take their reference register on extracted wires, and repair in rounds: global route
opened for edits, ``repair_design``, ``repair_timing`` with setup and hold in one call, detailed
placement, incremental global route, detailed route and extraction. A round that gains under
5 ps is taken back (the router's trials) and ends the repair, as does meeting setup and hold.
With hold repaired after setup in a separate call, the branch links' hold delay undid setup's
gain and function still missed by 0.07 ns after four rounds.

The router's own routed repair was not kept: it extracts once for all corners, so no corner
scale reaches it, and its engine reads the short nets 5% high. The router's sign-off aim was
timed on sign-off's own SPEF and read function setup up to 5 ns and hold up to 1.3 ns below
sign-off, so it was not used.

No setup margin is left. With sign-off's parasitics the router's timing of the function modes
lies within 21 ps of sign-off's on every endpoint compared at slow and in hold, and the larger
differences (the scan outputs at fast, the port paths on the shift clocks) make the repair
pessimistic.

Trial
-----

Both stages ran on the routed database of commit 2464d21 (build/prach_top/route.odb) with the
flow of commit ba8a560, before the estimate change, on 4 threads. The release run of the old
stages took 269 s and 55 s on 8 threads.

=======================  ==============  ===========  ========================
stage                    constraints     run time     rounds
=======================  ==============  ===========  ========================
eco_capture              capture         131 s        1 (hold -0.588 to +0.102)
eco                      func            109 s        1 (setup -0.475 to +0.028)
=======================  ==============  ===========  ========================

Each stage's own figures, and the resulting layouts timed afterwards with
``scripts/timing_correlation.tcl`` (sign-off's parasitics, constraints read after them):

=========================  ======  ======  ======  ======
ns                         slow            fast
-------------------------  --------------  --------------
figure                     setup   hold    setup   hold
=========================  ======  ======  ======  ======
eco_capture, own           +0.727  +0.358  +2.540  +0.102
eco_capture, capture       +0.727  +0.358  +2.540  +0.102
eco, own                   +0.028  +0.299  +2.458  +0.040
eco, func and bist         +0.028  +0.299  +2.458  +0.104
eco, shift and capture     +0.730  +0.358  +2.540  -0.004
=========================  ======  ======  ======  ======

The eco stage's own hold at fast (+0.040 ns) is that of the branch links' extra hold
constraint, which only the stage carries. Detailed routing left no violations in either stage,
and no antenna violation remained. The layout has 721,356 um2 of cells, 0.8% more than the
release's (715,500 um2).

After the trial
---------------

The two stages became one (run record of the router's scenes), which times func, bist, shift
and capture at slow and fast in one session; the final stage and the partitions' views take the
same extraction, each corner's view its own scale; and the partition's routed repair runs the
same rounds (run record of the partition's routed repair). Two faults were found on the way:

* A SPEF read again under a name that was read before is ignored without a warning. Reading
  each round's extraction under the first round's name timed every later round on the wires
  from before its repair. Each extraction is now read into every scene by its corner.
* The router's timer takes each gate's own input slew on a path, and sign-off's the worst of
  the gate's inputs. On the configuration load into u_branch3's port registers, an a22oi whose
  other inputs carry 0.79 and 1.39 ns of slew gave 0.29 ns at its output in sign-off against
  0.11 ns in the router, and the path read +0.013 ns in the stage and -0.077 ns in sign-off
  (run R). The top's rounds therefore aim 0.1 ns past zero setup (``eco_setup_margin``).

The estimate change (capacitance scaled by corner, resistance unscaled, sign-off's vias) was
built and not kept, because with it the partition missed its insertion target (run record of
the partition's routed repair).
