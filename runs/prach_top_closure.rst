Top: port registers, port buffer strip, tester protocol and timing closure
=========================================================================

The last full sign-off of the top (run record Top: outline, global route and first routed
sign-off) ended open on timing in every mode and on the port buffers. The layout of that commit
was rebuilt on this machine and timed again with sign-off's slack check before any change:

================================  ==========================================================
sign-off item (slow corner)       worst path
================================  ==========================================================
setup, func and bist              -0.050 ns, u_config_shadow.cfg_step[33] to u_branch3
setup, shift and capture          -1.214 ns, the same bus, top's edge at 0 ns, u_branch3's at 5 ns
hold, shift and capture           -3.058 ns, fe links into the partitions
electrical, port_buffers          172 branch-link ports wired straight onto partition pins
================================  ==========================================================

A script of the run timed every partition input bus against the same parasitics. The
configuration and BIST command buses into u_branch3 were the nearest to the limit in every mode:

======================  ===================  ======================
bus into u_branch3      func, slow           capture, slow
======================  ===================  ======================
cfg_step                -0.050 ns            -1.214 ns
cfg_window_reps         +1.743 ns            +0.579 ns
bist_addr               +2.310 ns            +1.146 ns
bist_ren                +2.423 ns            +1.259 ns
======================  ===================  ======================

Changes
-------

The specification's Partition port registers, Port buffer strip and Tester protocol sections
describe the three changes, and the review table (CR-1 to CR-9) the cases worked through them
before the RTL and the floorplan changed. Each partition now takes its configuration and BIST
command from registers of its own beside its correlation outputs (4 x 91 flops, no cycle
added), each branch link passes a buffer of the top's in a two-row strip along the north edge,
and the tester drives its inputs 25 ns and strobes its outputs 35 ns after the top's shift edge,
stated in the constraints by a virtual ``tester`` clock.

Runs
----

Run A placed the port registers under the bank west of each gap, and the strip 3.78 um above the
partitions. Two placements failed first, each read from its worst path and picture: the global
placer spread the band's logic into the empty strip, 1.7 mm from its nets (-9.6 ns at placement;
a soft blockage over the strip cured it), and the partitions' halo cut the strip's rows above
every partition, so the link buffers went into the channels (-8 ns; the strip's rows are laid
again over the whole width). Global route then read -1.008 ns on hypothesis 1's accumulator,
whose adder sat 800 um from its read data registers, and the repair took back every step.

Run B placed the port registers beside the correlation outputs, put the strip 1.76 um above the
partitions (the partition grid's halo went from 2.0 to 1.5 um to fit) and stood the SRAM row
2 um under the partitions, whose north edge has no pins, so the band kept all its rows. Global
route read -0.408 ns. Sign-off passed the port buffers of the branch links and showed what was
left:

::

   fail setup/func/slow: -0.56817 ns, u_datapath_activity.datapath_idle to g_port[3].u_port_register.cfg_step[57]
   fail setup/capture/slow: -0.71611 ns, apb_pwdata[1] to u_apb_registers.access_write
   fail hold/capture/slow: -1.0066 ns, u_jtag_tap.mbist_start to u_mbist_controller.u_start_sync.meta
   fail slew/func/slow: 4 pins over; capacitance: u_branch1/corr_data[50] 442.6 fF

The configuration load reached the copies through weak cells (a buf_1 at 0.95 ns of slew, an
inv_1 driving 297 fF). The APB registers had spread from x 1,170 to 3,276 um, 2 mm from their
pins, while in capture an APB input has only the 5 ns from the tester's drive to the top's edge.
The TAP's start register, on ``test_clk``, met the BIST controller's synchronizer, on
``shift_clk_top``, as a timed path in test mode. Fifty paths from the APB holding register into
the shadow missed hold by up to 0.43 ns in capture, where the APB and core trees share one clock
but not one latency.

Run C added the two ECO stages (``eco`` in function, ``eco_capture`` with the capture
constraints), each a routed repair on extracted wires, and bounded the TAP's paths to and from
the shift clocks like a crossing, as its synchronizers are in function. Hold and the electrical
checks passed in every mode; setup stayed at -0.585 ns in function, because the repair at global
route had aimed 0.5 ns above the clock, read the 0.29 ns miss as beyond reach, and made no change.

Run D set that margin to 0.25 ns, priced area lower in the repairs (a quarter of the band's rows
were free), and gave the APB registers and the TAP a region at the west end beside their pins.
Global route met with +0.306 ns. Sign-off read -0.126 ns on the load's two worst copies, which
the router's own extraction had at +0.32 ns: its nominal RC against sign-off's maximum at the
slow corner. The repairs had also taken out the buffers of ``jtag_tms`` and ``jtag_trst_n``.

Run E repaired setup in the ECO stages with 0.5 ns in hand and kept every port buffer. Setup
passed in every mode (+0.146 ns). One shift path missed hold by 0.5 ps, from the core into the
APB registers: the tree builder had made six copies of the APB clock mux at the west end, and in
test mode ``shift_clk_top`` ran to each copy as a data net, through repair buffers, reaching the
APB registers 2.1 ns after the core's. Run F placed the APB mux beside the others at the clock
pin and built the tree without copies of gates. It then showed the same fault on the partitions'
muxes, which later steps had drawn to their partitions: u_branch0's clock pin came 4.9 ns after
its edge, after the tester's drive (hold -0.099 ns on fe0 links).

Run G fixed every clock mux where it was legalized beside the clock pin. Sign-off's slack and
electrical checks pass in all four modes at both corners:

::

   PASS  electrical   37 of 37 items passed
   slack: nothing fails under the pending row prach_top:slack
   figures: period_ns=7.84 setup_slack_ns=0.021562 hold_slack_ns=0.09198

=========================  ==========  ==========  =========  ==========  ==========
item                       baseline    run B       run C      run E       run G
=========================  ==========  ==========  =========  ==========  ==========
setup, func (ns)           -0.050      -0.568      -0.585     +0.146      +0.022
setup, capture (ns)        -1.214      -0.716      -0.012     +0.146      +0.022
hold, test modes (ns)      -3.058      -1.007      +0.062     -0.0005     +0.092
port_buffers               open        fe passed   passed     jtag open   passed
=========================  ==========  ==========  =========  ==========  ==========

The setup figure of run G is the worst over every mode and corner. Its cell count is 40,353 and
its rows hold 75.0% at the final stage.

Constraints that sign-off accepts
---------------------------------

Run G's constraints stated the tester protocol with a virtual ``tester`` clock. The early run in
CI and the top's sdc check then failed:

::

   fail uncertainty/shift: tester: no [[timing.clock]] gives uncertainty_ns
   fail input_delay/shift: apb_paddr[0] ... and 485 more: [-3.513, 6.487] ns against the mean
   clock arrival at slow_1p08V_125C (min at most 0, max at least 10)
   fail output_delay/shift: apb_prdata[0] ... and 802 more: [3.513, 13.51] ns against the mean
   clock arrival at slow_1p08V_125C (min at most 0, max at least 10)

Sign-off holds each test-mode port to its budget against the mean clock arrival of the registers
that it reaches, and a virtual clock has none, so the single window of drive and strobe fell
outside the port budgets. The constraints went back to one reference per group: the top group's
registers for its ports, and for each branch link its partition's shift clock at the partition's
``clk`` pin (``-reference_pin``), which counts the top's latency where the ideal edge had not. The
protocol became a change 5 ns after, and a strobe 5 ns before, the edge of the group that takes
or launches each port. The TAP's paths were bounded by its cells rather than by its clock, because
bounding ``test_clk`` against ``shift_clk_top`` made every path between the top and the
partitions a crossing in capture (1,720 unlisted). With these, sign-off's sdc, clocks, crossings,
constrained and exceptions checks pass, and test-mode timing passed on run G's database except
the branch links' hold (-0.354 ns): the partition's view states hold behind the pin, which now
needs delay in the links.

Runs H to M
-----------

Each run rebuilt the top from the floorplan with the new constraints and was judged by sign-off's
slack check:

=====  ===============================================================  ===============================
run    change                                                           worst function setup (slow)
=====  ===============================================================  ===============================
H      group-clock constraints                                          -0.218 ns, fe3_valid: capture's
                                                                        repair gave the link 1.7 ns of
                                                                        delay cells
I      the function stage carries the links' test hold as well          -0.628 ns, det_ready's enable
                                                                        tree into the record FIFO
J      the function repair keeps 0.9 ns of setup in hand                -0.448 ns, the same tree
K      capture's repair first, function's last                          -0.384 ns, configuration load
L      a 0.5 ns edge limit in both repairs                              stopped: 6,300 pins over the
                                                                        limit, 42 routing rounds
M      the idle flag beside the configuration shadow                    -0.284 ns, fe0_valid
N      the links' test hold left to the function stage                  -2.689 ns, profile input into
                                                                        the power combiner
=====  ===============================================================  ===============================

Every run's test modes and hold passed. The misses share one cause. The two ECO stages each see
one mode: capture's repair adds delay cells for hold that the function's budgets can't afford,
and the function's repair reads long nets on weak drivers up to 0.9 ns faster than sign-off's
maximum RC does, so its margin does not reach them. Run N put the links' hold into the function
stage alone, and capture's repair then spent its delay on another path. The layout goes back to
run M, the best of them, whose function setup misses by 0.284 ns on the fe_valid links, 0.198 ns
on the profile input into the power combiner and 0.042 ns on the configuration acknowledge, nine
endpoints, and which signoff/pending lists. A repair that weighs both modes in one session is what
would close it; the router offers none.
