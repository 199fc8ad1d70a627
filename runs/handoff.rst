Hand-off
========

Release 1.2
-----------

Both levels' hand-offs were written at commit ``48e28f1``, after the top's sign-off run of
release 1.2's final layout, from the layouts that the build folder held then:

::

   make handoff LEVEL=prach_branch THREADS=4     build/handoff/prach_branch: 24 files and manifest.md5   (5 s)
   make handoff LEVEL=prach_top THREADS=4        build/handoff/prach_top: 25 files and manifest.md5      (27 s)

``md5sum -c`` passes on both manifests. The scan and BIST descriptions were written again from
the handed-over netlists:

::

   prach_branch: 16 chains, lengths 195 195 195 195 195 195 195 195 195 195 195 195 195 195 194 194
   prach_branch: 4 banks of 512 x 64
   prach_top: 16 chains, lengths 1170 1170 1170 1170 1170 1170 1170 1170 1170 1170 1170 1170 1170 1170 1165 1165
   prach_top: 20 banks of 512 x 64, March C- of 5120 operations, 5147 core cycles from request to done

The top was then timed from these files alone (run record Integration timing from the hand-off).

Layouts
~~~~~~~

Each ``sources.md5`` names the database that the views were written from: the partition's
``final.odb`` (``864828c176a385bce4dbba8c86dd493d``) and the top's
(``00c37ccdc072815e1b8fc7ffb87df872``).
The sign-off reports name the same layouts by their own checksums. The partition's report
names its final DEF, and the top's report names the top's final DEF and GDS and the partition's
GDS, LEF and three timing models, all as the files of the build folder that the hand-off took.

Partition
~~~~~~~~~

=============================  ================================
file                           md5
=============================  ================================
prach_branch.gds               2fe6f655093031e580a0d3fccd35fecf
prach_branch.lef               9dedff409cd29796c953751920c26c7a
prach_branch.v                 1a17a34e40d3a154ef02201a86fa533b
prach_branch_pins.csv          e00a6abe022dd3d3c68bef531aa99927
prach_branch_scan.json         5f1d8ca0bdb11f0c53b8b33d6e866606
prach_branch_bist.json         a1d92a982ac2444444b1f517e57e7dff
prach_branch_slow.lib          eb14ec94f27fa7454654f910e4e2ff9a
prach_branch_slow.spef         d4d5c4c7cdba33b83871f7fe63378235
prach_branch_typ.lib           653bbbfe798e5cf60f8b9436d06b5b3f
prach_branch_typ.spef          6765172e86baccd3e1c930ebb7f70a88
prach_branch_fast.lib          055b95b87cd85f628d2897146e5d8fb9
prach_branch_fast.spef         36e4b71351e82dfe6dbcdf406de212b7
prach_branch_func.sdc          434bd7455ce49818422644fc9edf32f1
prach_branch_bist.sdc          f6e3ae0eb759ec3a6cadd4f77e64caf2
prach_branch_shift.sdc         8674e5b5378719f165710369879ef71a
prach_branch_capture.sdc       b8073e1a18de5a458d8cc0b753bb3fcf
constraints/bist.sdc           74e04b28d8e2f0f544d221fe94b04e40
constraints/capture.sdc        5476dd4df79cd66b4682064c32d3a3d2
constraints/clocks.sdc         59114e9d3980ef467bdf914cceb3804c
constraints/environment.sdc    5d6cff44585bee316bb866af1516ee6c
constraints/func.sdc           cb0dbca30a3b65e580eb8fc68ea93a18
constraints/interfaces.sdc     ebc919ef5da7affba3cee5f96c2080bd
constraints/shift.sdc          d6b0131865bf9967a671e80e4a6ac999
sources.md5                    d704ca838364c1e840beb3ba8de40bbc
=============================  ================================

Top
~~~

=============================  ================================
file                           md5
=============================  ================================
prach_top.gds                  84ed647a8dbbdfca26827db37af9b0da
prach_top.lef                  16e7c6ffa4b06eff5a7e4c16bb8b12b3
prach_top.v                    a95617e4ecab6c520c985dbf39a559c9
prach_top_pins.csv             e4ff9fd82afb2a995ad9aaec4b1a4674
prach_top_scan.json            ef6ebdaabbfa3b00e9454126e14bd114
prach_top_bist.json            d2eb4100d434cd3c26165da700e36f42
prach_top_slow.lib             37813185241a79839d81e887fd451ca6
prach_top_slow.spef            5e9986b0fc4589754c8f4ed4062ff053
prach_top_typ.lib              2d439c05aa556c614f7f3df4dff32b23
prach_top_typ.spef             9719d26edc615814690fe5885d2d81e9
prach_top_fast.lib             fe311b680dea748e9f6f854507443d34
prach_top_fast.spef            55a18296828ee8a1d6d4c4ef0060b623
prach_top_func.sdc             def4645e3da31078e989892dc0ff98c7
prach_top_bist.sdc             13ba886565409f462e85cb765f5b2d7c
prach_top_shift.sdc            21b8e1d6bfeb1cb3a020b88b7d06aed5
prach_top_capture.sdc          2188c0798ea13d475f15e743e7c14cb4
constraints/bist.sdc           7a6565d45c0af271e46d405cc1a67c73
constraints/capture.sdc        9384b3033e7cf3d95b09294d1ca8c553
constraints/clocks.sdc         d0c6a0d7a7ba53c634c587e349f0c376
constraints/crossings.sdc      c84474ee6d593c3d838848a8465fead3
constraints/environment.sdc    b5c7582498c3ed998e478bf91bcabc81
constraints/func.sdc           85cfdd8387a50695224309d5b1b96d54
constraints/interfaces.sdc     3c3c84762f71996f9551aa3dc214ddec
constraints/shift.sdc          6a98094cbbc0ca3c0af57cebeeaaec6c
sources.md5                    817c2a9143abc22b7915991e0f8954ae
=============================  ================================

The partition views of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was laid out, and its sign-off run timed it, with the partition views that the
partition's hand-off holds. The timing models, abstract, netlist and GDS in the partition's build
folder, which the top's flow and sign-off read, have the same md5 as the hand-off's copies:

==============================  ================================  ==============
build folder                    md5                               hand-off copy
==============================  ================================  ==============
``prach_branch_slow.lib``       eb14ec94f27fa7454654f910e4e2ff9a  same
``prach_branch_typ.lib``        653bbbfe798e5cf60f8b9436d06b5b3f  same
``prach_branch_fast.lib``       055b95b87cd85f628d2897146e5d8fb9  same
``prach_branch.lef``            9dedff409cd29796c953751920c26c7a  same
``final.v``                     1a17a34e40d3a154ef02201a86fa533b  same (``prach_branch.v``)
``final.gds``                   2fe6f655093031e580a0d3fccd35fecf  same (``prach_branch.gds``)
==============================  ================================  ==============

The top's sign-off report lists the same four view files among its inputs, with SHA-256 sums
that match these files, and the top's scan and BIST descriptions read the same partition
netlist. The partition's timing models are written one corner a session, each from that
corner's own parasitics (the final stage's ``final_wires_slow.spef`` and ``final_wires_fast.spef``,
and ``final.spef`` at typical), by the flow's abstract step.

What the sign-off runs say
~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither level is signed off by these runs. The partition's report fails only its record check
(setup 0.434 ns against 0.694 ns in runs/signoff.csv). The top's fails the record check
(excepted endpoints, power and wire length against runs/signoff.csv) and three checks of the
layout, all on the partitions inside it:

::

   levels  fail  prach_branch: no run of its own has judged this GDS; see 'signoff help levels'
   lvs     error inside/prach_branch: nothing shows that this macro is clean: give its SPICE as
                 netlist, or give its gds and sign that off first
   drc     fail  16384 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are
                 on a drawing grid of 5 nm)' at (3650.77, 1708.14) in prach_top, ... and 16381 more

The partition's GDS that the top merges, and that the hand-off holds, is not the one that the
partition's sign-off judged. Its report names a final GDS whose SHA-256 begins ``3f6c7445d1b9``,
the file in the build folder ``e94fd6f1677e``, and the final DEF is the same in both
(``3fd4650dce04``).

Every DRC marker is a corner of a ``metal1_pin`` shape within the partitions' outline. A search of
the handed-over partition GDS for off-grid ``metal1_pin`` shapes found 1,024, all in the SRAM's
own cell ``RM_IHPSG13_1P_BLDRV``, and four partitions of 1,024 shapes with four corners each give
the 16,384 markers. Each level's own DRC leaves the kit's SRAM out as a black box, so these are
the kit's shapes, but the top's run does not take the partition's layout as judged. A partition
GDS that its own sign-off run has judged must be laid into the top, and both levels handed over
again, before either hand-off is final.

Notes on the views
~~~~~~~~~~~~~~~~~~

* The SPEF files are those of the last stage's extraction with sign-off's via resistances. The
  slow and fast files differ from the typical one only in their ``*C_UNIT`` line (1.12 and
  0.88 PF).
* The top's timing models are written by the hand-off, one corner a session, each from that
  corner's SPEF and the partition's model of the same corner.
* The written constraints of ``shift`` and ``capture`` keep the bounds of the top group's ports
  and the tester protocol's figures for ``scan_en``, because they are written in a session of
  both corners. Sign-off's sessions of one corner widen both where that corner's clock arrival
  calls for it (run record Integration timing from the hand-off, section The written test-mode
  constraints). The constraint sources in the hand-off give sign-off's figures.
* The views' sessions write their logs into each level's own ``logs`` folder
  (``handoff_*.log``), outside the hand-off folder.

The hand-off of the partition alone that was written earlier at release 1.2, from the layout of
commit ``338f107``, is superseded by the one above: the partition was laid out again since, with
its outputs loaded by 0.1 pF.

History
-------

The records below are of release 1.0's layouts and scripts. Their figures, chain lengths and
open items do not apply to release 1.2.

Release 1.0: descriptions and the first complete hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off now holds a scan description and a memory BIST description at each level, both
written by scripts from the handed-over netlist, and ``make handoff`` wrote every file of both
levels for the first time. The layouts are those of the last full sign-off, at commit dbed533
(``build/prach_top/final.odb`` and ``final.v``, and the partition's). The netlist simulations that
use both descriptions are in the run record Netlist simulations of the routed levels.

Scan description
^^^^^^^^^^^^^^^^

Cause
"""""

The description counted its 40 ns tester cycle from the ``test_clk`` rising edge at which
``test_phase`` rises, and gave only the times of ``scan_in``, ``scan_out`` and ``scan_en``. The
tester protocol now changes the scan and functional inputs 25 ns after the top's shift edge and
strobes the outputs 35 ns after it. Counted from the old start those fall at 35 ns, after all five group edges, and
at 45 ns, in the next cycle, so a pattern written from the description would be one cycle off on
every vector. The functional ports and the JTAG ports had no times at all.

Fix
"""

``scripts/scan_description.py`` counts the cycle from the ``test_clk`` falling edge 15 ns before
the top's edge and writes the protocol of the interface reference, section Scan, for every port.
Each port of the netlist must fall in exactly one class (scan, functional input or output by
capturing or launching group, ``apb_pslverr``, JTAG, held, reset, unused clock), and a port that
fits none stops the script. The hand-overs between groups are derived from the chains' group
order, and a chain that passes from an earlier edge to a later one stops it too. The chains and
their cells are traced as before, and the top's chains came out identical to the previous
script's.

=======================  ===============================================  ===============================================
item                     before                                           after
=======================  ===============================================  ===============================================
cycle start              ``test_clk`` rise at which ``test_phase`` rises  ``test_clk`` fall 15 ns before the top's edge
group edges              10, 15, 20, 25, 30 ns                            15, 20, 25, 30, 35 ns
``scan_in``              driven at 10 to 15 ns                            changed at 0 ns, stable by 10 ns
``scan_en``              changed at 35 ns                                 changed at 0 ns, stable by 10 ns
functional inputs        not given                                        changed at 0 ns, stable by 10 ns
``scan_out``             strobed at 0 ns                                  strobed at 10 ns, valid 5 to 15 ns
functional outputs       not given                                        strobed at 10 ns, ``apb_pslverr`` at 35 ns
JTAG and ``test_phase``  ``jtag_tms`` held at 1                           ``test_clk`` timing, ``jtag_tms`` held at 1
hand-overs               not given                                        six links, 35 ns of setup and 5 ns of hold between groups
partition description    one group on ``clk``                             its four places, and times from its own edge
=======================  ===============================================  ===============================================

``jtag_tms`` stays at 1 so that the TAP stays in Test-Logic-Reset and MBIST ``start`` is 0 in
every capture. Excerpt of ``prach_top_scan.json``::

   "groups": [{"name": "u_branch0", "module": "prach_branch", "clock": "shift_clk_b0", "edge_ns": 35.0,
               "registers_ns": [36.5, 38.5]}, ...
   "hand_over": [..., {"from": "u_branch0", "to": "u_branch1", "launch_ns": 35.0, "capture_ns": 70.0,
                       "setup_ns": 35.0, "hold_ns": 5.0}, ...
   "capture": [{"order": 1, "group": "top", "clock": "shift_clk_top", "edge_ns": 15.0}, ...
   "drive": [{"ports": ["scan_in[15:0]"], "taken_by": "u_branch0", "change_ns": 0.0, "stable_ns": 10.0}, ...
   "strobe": [{"ports": ["scan_out[15:0]"], "launched_by": "top", "strobe_ns": 10.0, "valid_ns": [5.0, 15.0],
               "shows": "the state after the group edges of the previous tester cycle"}, ...
              {"ports": ["apb_pslverr"], "strobe_ns": 35.0, "valid_ns": [30.0, 40.0], ...}]
   "longest_chain": 1149

The sixteen chains hold 1,144 to 1,149 flops: 194 or 195 in each partition and 368 or 369 in the
top.

BIST description
^^^^^^^^^^^^^^^^

``scripts/bist_description.py`` is new. It takes the banks from the netlists (cell, instance path,
words from the address pins and bits from the data pins), their numbering from the instance names
(``BIST_FAIL`` order), the march elements from the specification's section Memory BIST, and the
length, the JTAG instruction, the data register's length, the APB addresses and the record FIFO's
words from the RTL's constants. It stops when a bank is missing or of another shape, when the
FIFO's bank is not the last hypothesis's, or when the controller's last operation does not end
the specification's march. The top's description has all of this, and the partition's only its
banks, its BIST ports and the compare.

The length follows from the controller's waits, with an idle datapath::

   settle (SETTLE_CYCLES + 1)   9
   enable (ENABLE_CYCLES)       2
   march (10 operations x 512)  5,120
   drain (DRAIN_CYCLES)         12
   disable (DISABLE_CYCLES)     4
   request to done              5,147 core cycles, 40.37 us at 127.5 MHz

The specification gives 5,147 cycles. A probe module bound into the BIST run for this record, and
not kept in the project, counted 5,147 cycles of
``bist_busy``, 5,147 of ``fe0_ready`` low and 5,134 of ``A_BIST_EN`` at bank 19 (2 + 5,120 + 12),
on the final netlist and on the RTL alike. Excerpt of ``prach_top_bist.json``::

   {"bank": 9, "path": "u_branch2/g_lane[1].u_lane.u_bank.u_macro", "cell": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "words": 512, "bits": 64, "owner": "branch 2, lane 1", "fail_bit": 9}
   {"bank": 19, "path": "g_hypothesis[3].g_last.u_accumulator.u_bank.u_macro", ..., "record_fifo_words": [448, 511]}
   "algorithm": {"name": "March C-", "elements": ["up(w0)", "up(r0,w1)", "up(r1,w0)", "down(r0,w1)",
                 "down(r1,w0)", "up(r0)"], "operations_per_word": 10, "operations": 5120, ...}
   "jtag": {"instruction_bits": 4, "mbist_instruction": "1000", "data_register_bits": 24, ...}
   "record_fifo": {"bank": 19, "words": [448, 511], "depth": 64, ...}

Bad inputs
^^^^^^^^^^

Both scripts were run on broken inputs, and each run stopped with exit code 1:

====================================================  ===============================================================================================================
input                                                 message
====================================================  ===============================================================================================================
top netlist with an extra port ``spare_in``           prach_top: port spare_in falls in 0 port classes
top netlist, ``u_branch0`` and ``u_branch1`` swapped  the chains pass from u_branch1 to u_branch0, an earlier edge to a later one
top netlist without bank 19's SRAM cell               prach_top: banks [0, 1, ..., 18], expected [0, 1, ..., 19] at LANES = 4
specification with five march elements                rtl/mbist_controller.sv: the march ends at element 5, word 511, the specification has 5 elements over 512 words
====================================================  ===============================================================================================================

Hand-off
^^^^^^^^

::

   make handoff LEVEL=prach_branch THREADS=4     build/handoff/prach_branch: 24 files and manifest.md5
   make handoff LEVEL=prach_top THREADS=4        build/handoff/prach_top: 25 files and manifest.md5

The partition's views took 11 s. The top's views had been written by the same rules shortly before, in
about a minute, so the last call only added the descriptions and the manifest. Both manifests
check with ``md5sum -c``. The top's hand-off had held only its pin list and
constraint sources, and now also has its GDS, abstract, netlist, parasitics and timing models of
three corners, the four modes' constraints and both descriptions. The partition's hand-off was
rewritten from its final database, the one that the top was built on. The views'
sessions were run with ``OUT`` pointing at a folder of links to each level's database and views,
so that their logs stayed out of the levels' build folders, and ``sources.md5`` names the database
by that folder.

Open
^^^^

The current constraints still time the previous protocol in ``shift`` and ``capture``
(``scan_in`` 5.0 ns and ``scan_out`` 10.0 ns against ``shift_clk_top``, the other ports 10.0 ns
against their group's clock). The description's windows are therefore not yet checked by timing
on any layout. In the described protocol ``scan_in`` changes 5 ns after ``u_branch0``'s edge,
which leaves 1.5 ns of hold at its slowest register, and ``fe0_ready`` must be valid 10 ns after
that edge. Both must be timed on the final layouts.

The shift benches apply their own tester timing and not the description's. A copy of the top's
bench with the description's times passed, but no bench of the project reads the ``drive`` and
``strobe`` entries.

Final layouts
^^^^^^^^^^^^^

``make handoff`` ran again in the clean checkout of the final sign-off runs (the partition's
layout of commit ``1c22c63``, the top's of ``f4a31e2``), after ``make signoff`` at both levels,
with the scan description of the protocol in which each input changes 5 ns after the edge of the
group that takes it and each output is strobed 5 ns before the group's next edge::

   prach_branch: 16 chains, lengths 195 195 195 195 195 195 195 195 195 195 195 195 195 195 194 194
   prach_branch: 4 banks of 512 x 64
   build/handoff/prach_branch: 24 files and manifest.md5
   prach_top: 16 chains, lengths 1167 1167 1167 1167 1167 1167 1166 1166 1166 1166 1166 1166 1166 1166 1162 1162
   prach_top: 20 banks of 512 x 64, March C- of 5120 operations, 5147 core cycles from request to done
   build/handoff/prach_top: 25 files and manifest.md5

The top's hand-off holds its GDS, LEF, netlist, Liberty and SPEF at slow, typical and fast, the
SDC of each of the four modes and their sources, the pin list, the scan and BIST descriptions,
and the manifest of checksums.
