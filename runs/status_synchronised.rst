Top: profile stream state in STATUS
===================================

Release 1.3 shows in ``STATUS[5]`` whether the top is synchronised to the profile stream
(specification, Changes after release 1.2). The change to the RTL and the testbench is the patch
``eco/status_synchronised.patch`` on release 1.2's sources, which ``make eco-source`` applies to a
copy in ``build/prach_top_eco/src``. It was first written as commits ``6bfbfba`` and ``029b6f9``
on release 1.2's RTL (commit ``1c65608``). This record keeps the testbench runs that judge it, the
synthesis of the changed RTL beside release 1.2's, the check that the cells planned for the spares
give the changed function on release 1.2's netlist, and the change in metal on the top's layout.
From release 1.4 on the mainline's RTL and testbench carry the change and the patch and its
targets are gone from it, so the commands below run at commit ``8a7eab7``.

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

On release 1.2's layout
-----------------------

A fresh clone built both levels by make into an empty build folder at ``THREADS=8``.
Its partition and top final DEFs were the same files as those of the release 1.2 build of the
main line at commit ``de2f60e`` (md5 ``5ff189d4...`` for the partition and ``80746231...`` for
the top), so the stage ran on release 1.2's top itself. It ran three times.

The first run stopped before it changed anything::

   eco: no load select shared by u_status_counters.status_data\[4\]$_DFFE_PP_ and u_status_counters.status_data\[3\]$_DFFE_PP_

Both bits take the holding register's load select from one ``nor2b_1`` (``_21343_``), through
buffers and single inverters that the routed repair put in its tree. Bit 3 reaches it through an
inverter pair that the stage passed, and bit 4 through ``rebuffer7839`` and ``rebuffer7838`` with
a buffer between them, where the stage stopped. A select is now traced through buffers and
inverters to the first other driver, with the parity of the inverters on the way, and a new pin
takes a net of that tree with the parity of the pin that it copies (commit ``b8c56a8``)::

   eco: holding load _21343_, 23 nets
   eco: snapshot load inverted _21702_, 20 nets
   eco: snapshot hold inverted _21706_, 23 nets

The second run (commit ``4bd0473``) wired 12 spares and routed 33 nets again. Both new registers
took the ends of the two chains whose top segments were shortest, ahead of the buffers that drive
``scan_out[15]`` and ``scan_out[14]``, with no wire added. ``make eco-signoff`` on it gave SIGNOFF
FAIL with only the levels check failing (below), but its X check on the netlist failed::

   XCHECK FAIL
   ERROR: tests/netlist/xcheck_tb.sv:122: xcheck: scan_out[15] is x in cycle 4 after reset

In function ``scan_out`` shows the last register of its chain, and ``status_data[129]`` has no
reset, as the holding register's other bits have none, so the port stayed unknown until the first
status capture. A register without a reset now takes only a register's scan input, never a chain's
end (commit ``05869e2``). The third run, on which the figures below rest, placed the holding bit
ahead of ``g_port[3].u_port_register.bist_addr[5]`` in chain 14, the cheapest such cut of the two
shortest chains::

   eco: spare_1_sdfrbpq_1_0 joins scan_out[14] (389 registers in the top) ahead of g_port\[3\].u_port_register.bist_addr\[5\]$_DFF_PP0_/SCD, 5787 um of wire added
   eco: spare_1_sdfrbpq_1_1 joins scan_out[15] (389 registers in the top) ahead of output10169/A, 0 um of wire added
   eco: 63743 cells in their places, 21 spares used, 51 nets routed again

Cells used
~~~~~~~~~~

``status_data[4]`` stands at 467, 138 um, ``snapshot[4]`` at 242, 130 um, ``read_data[5]`` at
272, 96 um and ``u_profile_input.synchronised`` at 2,139, 32 um. The change's own cells all come
from cluster 1, beside the status counters.

=======================  ==============  ==============  ================================================
spare                    kind            place (um)      serves as
=======================  ==============  ==============  ================================================
``spare_1_sdfrbpq_1_0``  ``sdfrbpq_1``   392, 119        ``status_data[129]``
``spare_1_mux2_1_0``     ``mux2_1``      377, 115        its load multiplexer
``spare_1_tiehi_0``      ``tiehi``       383, 119        its ``RESET_B``
``spare_1_buf_8_0``      ``buf_8``       389, 107        its clock leaf, on ``clknet_7_4__f__00913_``
``spare_1_sdfrbpq_1_1``  ``sdfrbpq_1``   344, 122        ``snapshot[129]``, on ``clknet_leaf_42__00914_``
``spare_1_a22oi_1_0``    ``a22oi_1``     373, 115        its load and hold term
``spare_1_inv_1_1``      ``inv_1``       351, 126        that term's inverter
``spare_1_a21oi_1_0``    ``a21oi_1``     370, 115        the ``STATUS`` read term of bit 5
``spare_1_inv_1_0``      ``inv_1``       364, 130        its inverter, to ``D`` of ``read_data[5]``
``spare_8_buf_8_0``      ``buf_8``       2,102, 111      repeaters of ``synchronised``, in order
``spare_6_buf_8_0``      ``buf_8``       1,582, 119
``spare_3_buf_8_0``      ``buf_8``       865, 111
``spare_14_buf_8_0``     ``buf_8``       3,532, 115      repeaters of the scan input of
``spare_11_buf_8_0``     ``buf_8``       2,811, 115      ``status_data[129]``, in order
``spare_7_buf_8_0``      ``buf_8``       1,846, 134
``spare_4_buf_8_0``      ``buf_8``       1,112, 126
``spare_2_buf_8_0``      ``buf_8``       627, 111        repeaters of its scan output to
``spare_5_buf_8_0``      ``buf_8``       1,374, 111      ``bist_addr[5]``, in order
``spare_9_buf_8_0``      ``buf_8``       2,331, 122
``spare_10_buf_8_0``     ``buf_8``       2,563, 119
``spare_12_buf_8_0``     ``buf_8``       3,036, 130
=======================  ==============  ==============  ================================================

No core clock leaf near the status counters had room, so the holding bit took a leaf buffer of
its own on a trunk net, which then drove 8 buffers. The snapshot bit joined an APB clock leaf,
which then drove 8 clock pins. The snapshot bit took the end of chain 15: the net from the
chain's last register to the ``scan_out[15]`` buffer (1,356 um) was cut at it to 687 um, and its
output runs 380 um to the buffer. The holding bit's scan path runs east to the port registers and
back, 3,417 um in and 3,112 um out behind 9 repeaters. Both segments now hold 390 registers, as
the 14 others do (shift simulation below). No changed pin kept less than the 0.1 ns hold margin,
so no hold buffer was used.

Nets and layers
~~~~~~~~~~~~~~~

The stage routed 51 nets again: 21 new nets, 13 nets whose pins changed (``_21347_``,
``_21733_``, ``_22380_``, ``_22439_``, ``u_profile_input.synchronised``, ``net2069``,
``net8474``, ``net14815``, ``net15395``, ``net16148``, ``net17680``, ``clknet_7_4__f__00913_``
and ``clknet_leaf_42__00914_``) and 17 spare tie nets that lost a pin. A
comparison of the start's and the changed DEF finds the wiring of 393 nets changed, because the
router also moves neighbouring wires. No clock net changed but the two that gained a sink. The
changed segments lie on Metal1 to TopMetal1 with their vias. The components, pins and special
nets (the power grid, with TopMetal2) are the same text in both DEFs, and the die area, rows and
tracks too.

Timing, drop and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage times every mode at both corners on the flow's extraction before and after the change.
Its figures, with those of sign-off and the project's checks:

==========================================  ===============  ===============  ===============
figure                                      release 1.2      second run       third run
==========================================  ===============  ===============  ===============
setup, func slow (stage)                    +0.107 ns        +0.101 ns        +0.106 ns
hold, func fast (stage)                     +0.098 ns        +0.098 ns        +0.098 ns
setup, shift slow (stage)                   +1.377 ns        +1.377 ns        +1.389 ns
hold, shift and capture fast (stage)        +0.109 ns        +0.109 ns        +0.109 ns
transitions over the limit (stage)          0                0                0
setup, worst mode (sign-off)                +0.0996 ns       +0.0932 ns       +0.0981 ns
hold, worst mode (sign-off)                 +0.0998 ns       +0.1001 ns       +0.1001 ns
wire (sign-off)                             4,706,680 um     4,708,532 um     4,715,930 um
hold cells (check-holdarea)                 1,086, 1.638%    1,086, 1.638%    1,086, 1.638%
worst drop, func, VDD (check-ir-flat)       not computed     0.996%           0.996%
worst drop, shift, VDD (check-ir-shift)     0.332%           0.361%           0.361%
==========================================  ===============  ===============  ===============

The release 1.2 column is the stage's start and the sign-off run and checks of the main line's
release 1.2 build, whose top DEF is the start's. Those checks ran without the partition's own
sign-off run, so the drop in function was not computed and the drop in shift rests on the
partition's estimated parasitics, which the other columns do not. The drops are the sums of the
top's and the partition's, against the 1.6% limit. No cell was added, so the hold cells are the
start's. The third run's wire is that of the release run below, on the same layout.

Sign-off
~~~~~~~~

The partition is release 1.2's and does not change, but the top's levels, LVS and power checks
read its own sign-off run, which ``make eco-signoff`` now runs where none is newer than the
partition's GDS. Its first run failed only its record check::

   fail setup_slack_ns: 0.43425, recorded as 0.69393 (within 0.157)
   SIGNOFF FAIL prach_branch (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The recorded figure predates the 0.1 pF load on the partition's outputs (run record Transition
limits). Its slack figures were recorded again from a slack run of its own (commit ``7401a00``),
and the next run passed under the release bars, with the partition's own checks and shift
simulation::

   SIGNOFF PASS prach_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO's figures in runs/signoff.csv were written before the full runs by partial runs on the
second run's layout (the power once the partition's own run existed, since the top's power counts
the partitions' from it).

``make eco-signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` on the second run's layout, with the
partition's failed run in place::

   PASS  frozen       6 of 6 items passed, 319 s
           note: clock_tree: frozen.except allows 3 changes
   FAIL  levels       0 of 1 items passed, 0 s
           fail prach_branch: build/signoff/prach_branch/report.json says FAIL
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL prach_top_eco (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults

Every other check passed, DRC and LVS among them. The project's checks all passed (hold cells,
clock transitions, TopMetal2 spacing, outline and channels, both drops, flat timing in every mode
at both corners). Of the netlist simulations the shift, BIST and capture runs passed and the X
check failed on ``scan_out[15]``, as above.

The third run's layout was judged by the same sign-off command run by hand
(``signoff run signoff/prach_top_eco.toml -j 4 --release``), started before the partition's
passing run had ended to save time, and by ``make eco-netsims``. Its LVS
check ran while the partition's run was still going and found no passing run of it, and its power
check counted the partitions by their Liberty alone::

   PASS  frozen       6 of 6 items passed, 407 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  power        5 of 5 items passed, 1201 s
           note: the power of prach_branch is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   ERROR lvs          11 of 12 items passed, 1493 s
           error inside/prach_branch: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   PASS  slack        90 of 90 items passed, 1615 s
   PASS  rtl          6 of 6 items passed, 1616 s

A partial run once the partition's run had passed (``--only power,ir``) gave 292.06 mW, the
recorded figure, with the drop passing, and ``--only lvs,levels`` gave::

   PASS  lvs          11 of 11 items passed, 751 s
           note: black boxes, not checked inside: prach_branch (passed in build/signoff_eco/prach_branch/report.json)
   PASS  levels       1 of 1 items passed, 0 s

The four netlist simulations pass on the third run's netlist::

   SHIFT PASS: prach_top, 16 chains, 2404 shifts, longest chain 1170
   XCHECK PASS
   BIST PASS
   CAPTURE PASS

The shift run measured 390 registers in the top's segment of every chain. The project's checks
(``make eco-checks``) all pass on the third run's layout, with the figures of the table above.

Release run
-----------

A fresh clone of commit ``8a7eab7`` with an empty build folder and the locked limits copied in
ran ``make eco-signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` in 59 minutes. Make built both
levels to GDS and views, and the final DEFs were release 1.2's (``5ff189d4...`` and
``80746231...``). The ECO stage then gave the third run's layout again, with the same DEF
(``89c03887d1bb116abe53ffdbb0b5196c``), and the same figures at the stage (setup +0.106 ns at slow,
hold +0.098 ns at fast). The partition's sign-off ran first::

   SIGNOFF PASS prach_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the ECO's, with the partition's run in place::

   PASS  frozen       6 of 6 items passed, 380 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  slack        90 of 90 items passed, 744 s
   PASS  drc          3 of 3 items passed, 1061 s
           note: black boxes, not checked inside: prach_branch (passed in build/signoff/prach_branch/report.json)
   PASS  lvs          11 of 11 items passed, 1136 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach_top_eco: 32 passed; not applicable: rebuilt, faults

Sign-off counted one cell added (the holding bit's leaf buffer, a spare that joined the clock
tree), none removed, resized or moved, and 393 nets with changed wiring. Its setup slack is
+0.098 ns (function at slow) and its hold slack +0.100 ns (function at fast), the IR drop 0.932%,
the power 292.06 mW and the wire 4,715,930 um. The record check passed against the ECO's rows of
runs/signoff.csv, which were written from the partial runs before.

The project's checks passed in the same call: hold cells 1.638% (1,086 cells, the spares apart),
clock-path transitions (worst 0.117 ns at slow), TopMetal2 spacing, outline and channels, the
drop in function (0.996% VDD and 0.529% VSS, partition and top added) and in shift (0.361% and
0.204%), and flat timing in every mode at both corners (function setup +0.106 ns at slow, hold
+0.056 ns at fast; ``scan_en`` hold at ``u_branch0`` +3.189 ns at slow). The four netlist
simulations passed::

   SHIFT PASS: prach_top, 16 chains, 2404 shifts, longest chain 1170
   XCHECK PASS
   BIST PASS
   CAPTURE PASS

The hand-off was then written from these layouts (run record Hand-off, section Release 1.3).

What is open
------------

The holding bit's scan path runs about 6.5 mm through 9 spare buffers, because the two chains
whose top segments were shortest pass near the status counters only at their ends, which a
register without a reset may not take. Letting a chain's top segment run two registers longer than
the shortest would keep the path beside the APB registers, but breaks the balance rule of the
specification (ECO in metal), which was kept. The path meets every limit (shift setup +1.389 ns,
no transition over 1.0 ns).

Without spares
--------------

Without spares the change would need new cells: two scan flip-flops, a multiplexer, two
AND-OR-invert gates with their inverters and a tie cell, a clock leaf buffer, three buffers for
the 1.8 mm tap of ``synchronised``, and on this floorplan nine more for the holding bit's scan
path, or a chain order that puts it elsewhere. Placing them would move neighbours in the band,
which changes the base layers, and the top would be placed, routed and signed off again.
