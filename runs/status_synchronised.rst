Top: profile stream state in STATUS
===================================

Release 1.3 shows in ``STATUS[5]`` whether the top is synchronised to the profile stream
(specification, Changes after release 1.2). The change to the RTL and the testbench is the patch
``eco/status_synchronised.patch`` on release 1.2's sources, which ``make eco-source`` applies to a
copy in ``build/prach_top_eco/src``. It was first written as commits ``6bfbfba`` and ``029b6f9``
on release 1.2's RTL (commit ``1c65608``). This record keeps the testbench runs that judge it, the
synthesis of the changed RTL beside release 1.2's, the check that the cells planned for the spares
give the changed function on release 1.2's netlist, and the change in metal on the top's layout.

Testbench
---------

Every status check at idle now compares ``STATUS[5]`` with the testbench's own model of the
sequence check. The ``control`` run also reads it after each of its four replays that break the
profile order, where it must be 0, and after the clean replay that follows each, where it must
be 1. The new testbench ran on both RTLs with the simulation targets of tools/sim.mk, release
1.2's RTL given as ``SIM_RTL`` (``prach_pkg.sv`` first, as the default list has it)::

   make -f tools/sim.mk sim-all SIM_DIR=$OUT/release12 SIM_RTL="$RELEASE12/rtl/prach_pkg.sv ..."
   make -f tools/sim.mk sim-all SIM_DIR=$OUT/changed

==============  ====================  ==============  =========================  ==========================
run             release 1.2 RTL       changed RTL     changed, four states, X    changed, four states,
                                                      start                      random start
==============  ====================  ==============  =========================  ==========================
workload        fails, 1 error        passes          passes                     passes
fullscale       fails, 1 error        passes          passes                     passes
edges           fails, 1 error        passes          passes                     passes
replays         fails, 3 errors       passes          passes                     passes
resets_core     fails, 6 errors       passes          passes                     passes
resets_domains  fails, 1 error        passes          passes                     passes
resets_sweep    fails, 53 errors      passes          passes                     passes
control         fails, 6 errors       passes          passes                     passes
capture         fails, 1 error        passes          passes                     passes
bist            fails, 15 errors      passes          passes                     passes
records         fails, 1 error        passes          passes                     passes
==============  ====================  ==============  =========================  ==========================

On release 1.2's RTL every error is one of the two new checks (72 from the status check, 4 from
the control run's), and the ``control`` run ends::

   ERROR 217903.30 ns: STATUS 00000001, expected cfg_loaded 1 busy 0 bist idle synchronised 1
   ERROR 437703.30 ns: STATUS 00000001, expected synchronised 1
   ERROR 598643.30 ns: STATUS 00000001, expected synchronised 1
   ERROR 759603.30 ns: STATUS 00000001, expected synchronised 1
   ERROR 920623.30 ns: STATUS 00000001, expected synchronised 1
   ERROR 921463.30 ns: STATUS 00000001, expected cfg_loaded 1 busy 0 bist idle synchronised 1
   BENCH FAIL control: 6 errors

The four-state run of ``control`` on release 1.2's RTL fails with the same six errors. On the
changed RTL the eleven two-state runs take 22.6 s together, and ``control`` ends::

   checked: 298684 samples, 73832 readout words, 73832 profile words, 33 records, 59422 feedthrough cycles, 854 apb, 16 jtag, 2 resets
   BENCH PASS

The reads of 0 after the broken replays pass on release 1.2's RTL too, since the bit reads 0
there. They are judged by the changed RTL's runs.

Synthesis
---------

Both RTLs were synthesized with the top's script and constraints (``make synth LEVEL=prach_top``).
Cells and area are the top's own, without the SRAMs and partitions. The slack is synthesis's
estimate of the layout.

=======================  ===============  ===============
figure                   release 1.2      changed
=======================  ===============  ===============
cells                    28,911           28,928
registers                6,321            6,323
area                     515,416.5 um2    515,545.7 um2
estimated setup slack    +0.11 ns         +0.12 ns
=======================  ===============  ===============

The two new registers are ``u_status_counters.status_data[129]`` and
``u_apb_registers.snapshot[129]``. Each takes its ``D`` through one ``a22oi_1`` and one ``inv_1``,
on the load and hold selects that its neighbours use, exactly as ``status_data[4]`` and
``snapshot[4]`` do in release 1.2. Bit 5 of ``u_apb_registers.read_data`` does not come out as one
added term: the new synthesis built the APB address decode afresh, and the read data cones of bits
4 and 6, which did not change, share almost no gate with release 1.2's, as bit 5's does not. Across the top
the cell kinds moved by up to 135 cells each (``a22oi_1`` +135, ``o21ai_1`` -99) for 17 cells
more in all. A new synthesis is therefore no guide to the patch, which was drawn on release 1.2's
netlist instead (specification, Changes after release 1.2).

The patch on release 1.2's netlist
----------------------------------

The seven cells of the specification's table were added to release 1.2's synthesized netlist, with
``dfrbpq_1`` for the spare scan flip-flops, whose scan enable is low in function, and with the
registers named as synthesis names them. The selects they tap there are the holding register's
load select (6 pins before the change), the snapshot's load and hold selects (8 pins each, so the
layout takes a branch with fewer) and the ``STATUS`` read select (3 pins). The equivalence checker
then compared each netlist with the changed RTL, with the settings of the job that
``make equivalence`` writes (the three clocks, ``scan_en`` held at 0) and release 1.2's synthesis
hints:

=========================================  ================================================
netlist                                    against the changed RTL
=========================================  ================================================
release 1.2, with the seven cells          equivalent
release 1.2, as synthesized                not equivalent: ``apb_prdata[5]`` differs, and
                                           ``status_data[129]`` and ``snapshot[129]`` have
                                           no partner
=========================================  ================================================

The patched copy
----------------

``make eco-bench`` ran every testbench run on the patched copy in both simulators: the eleven
two-state runs pass, and so do the eleven four-state runs from X and the eleven from a random
start. ``make eco-synth`` synthesized the copy as the top: 28,936 cells, 6,323 registers, with
0.12 ns to spare by synthesis's estimate. The sign-off command's function checks on signoff/prach_top_eco.toml, whose design
description names the patched copy, pass:

===========  =========================================================
check        result
===========  =========================================================
lock         passes
design       14 of 14 items
bench        16 of 16 items
coverage     97.97% of lines, 94.60% of branches
mutants      26 of 30 caught (86.7%), 18 of 20 in control logic (90.0%)
===========  =========================================================

The same four-state ``control`` run with release 1.2's
RTL and the patched testbench fails with its six errors, as above. A patch that no longer
applies exactly stops ``make eco-source``: applied a second time, on the patched copy, it
reported each of its five files as previously applied and exited with 1.

Trials in metal
---------------

The ECO stage was first run on an earlier build of the top with spares, before the layouts of
this release were finished. Three trials decided the stage's rules (specification, ECO in
metal).

The first tapped each select, reset and clock on the branch with room whose nearest pin was
closest to the spare. For the core clock that was ``clknet_leaf_585__00913_``, 2.8 mm east at
the far end of the band: of the core clock's 726 leaves, 721 drove 8 clock pins and the 5 with
room all stood beyond x = 3,200 um. The new register's clock arrived at 2.53 ns against 1.14 ns
at its neighbours, its ``D`` missed hold by 0.80 ns at the fast corner, and its ``CLK`` saw
3.2 ns of transition. Branches are now judged by their farthest pin, and a flip-flop with no
leaf with room within 400 um gets a spare ``sg13g2_buf_8`` as its own leaf on the nearest trunk
net. The registers also joined the two shortest chains at the nearest register-to-register
hop, 3.0 and 3.3 mm away, and their scan wires, driven by one spare ``sg13g2_buf_8`` each, came
to 4 to 5 ns of transition::

   u_record_fifo.head[34]$_DFFE_PP_/SCD    1.00    5.01   -4.01 (VIOLATED)
   spare_1_sdfrbpq_1_1/SCD                 1.00    4.18   -3.18 (VIOLATED)
   spare_1_mux2_1_0/A1                     1.00    1.49   -0.49 (VIOLATED)

Both chains end beside the APB registers, so a register may now also take the input of the
buffer that drives ``scan_out``, and the place is chosen by the wire it adds (0 and 358 um in
the last trial). The last line is ``u_profile_input.synchronised`` over 1.9 mm of wire behind one
buffer, which now gets one every 800 um.

In the last trial the stage used 12 spares and routed 33 nets again, no cell moved, and every
mode kept the start's figures (setup -0.013 against -0.012 ns, hold 0.108 ns at fast, the same 7
transition violations, none on a changed net). The sign-off command's frozen check passed with
``placement`` and ``clock_tree`` kept as well, save for the three cells it listed (the two
registers and the leaf buffer), and its equiv, rtl, structure and crossing checks passed. The
shift simulation on the trial's netlist measured 390 registers in the top's segment of every
chain.

Not run
-------

The stage has not yet run on release 1.3's start, the top's final database of the main line,
which was still being built. So the cells used there, the nets routed again, the timing, drop
and hold-cell figures before and after, the GDS, and the layout checks of sign-off (frozen,
timing, electrical, drop, DRC and LVS) with the project's own checks and netlist simulations on
the changed netlist are still to come from ``make eco-signoff``, and ``except`` in the
configuration's ``[frozen]`` table names the trial's spares until then. The trials' figures come
from another build and stand for none of these.

Without spares the change would need new cells: two scan flip-flops, a multiplexer, two
AND-OR-invert gates with their inverters and a tie cell, and on this floorplan a clock leaf
buffer and three buffers for the 1.7 mm tap, the 12 cells that the last trial took from spares. Placing them would move neighbours in the
band, which changes the base layers, and the top would be placed, routed and signed off again.
