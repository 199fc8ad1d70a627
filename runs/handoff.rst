Hand-off
========

Release 1.2
-----------

The partition's hand-off was written by ``make handoff LEVEL=prach_branch`` in the clone of the
partition's release run (run record Release, section Release 1.2), from its released layout: 24
files and ``manifest.md5``, which ``md5sum -c`` passes. The SPEF of each corner is now the one
that the last stage writes by sign-off's extraction (typical as extracted, slow and fast with
sign-off's capacitance scaling), and each timing model is written from its own corner's file.
The views below come from the layout of commit ``338f107``; the clone stood at ``80ee6d2``, whose
changes are no input of the partition.

=============================  ================================
file                           md5
=============================  ================================
prach_branch.gds               fe19ac898834618acac1949b45a71b13
prach_branch.lef               557cf5309ac3ccae54c77136f4df4998
prach_branch.v                 3f387734f65ae8950e214125410e6328
prach_branch_pins.csv          7ecd0cb2a578db9f89f83aba36602960
prach_branch_scan.json         ab34b2b5eb6d70ce45095277f293a65a
prach_branch_bist.json         735b90c042cd6bb80c3be275a522e765
prach_branch_slow.lib          ea4d2c4389dc42c4f020554881e288fa
prach_branch_slow.spef         34e8ac16cf3db972c4c43a8cf953fcbd
prach_branch_typ.lib           b67afe618734d7b847e6f15250ad47d0
prach_branch_typ.spef          4a737b2b58e77b8af1989d82628c2bcf
prach_branch_fast.lib          c455c915cdcb5ea4b4ae4a092676cb52
prach_branch_fast.spef         b0cd09ee59998d6f192084ef192844c4
prach_branch_func.sdc          eae19cde55cf13eb0d75d3c1a0de8ef5
prach_branch_bist.sdc          e788585e3360ab4b371dd0a91e2a6f84
prach_branch_shift.sdc         f2c27e6bc2350598f4691a95ebf2ade1
prach_branch_capture.sdc       66ed64a60dae980cfb324080edf84404
constraints/bist.sdc           74e04b28d8e2f0f544d221fe94b04e40
constraints/capture.sdc        5476dd4df79cd66b4682064c32d3a3d2
constraints/clocks.sdc         59114e9d3980ef467bdf914cceb3804c
constraints/environment.sdc    b5c7582498c3ed998e478bf91bcabc81
constraints/func.sdc           cb0dbca30a3b65e580eb8fc68ea93a18
constraints/interfaces.sdc     ebc919ef5da7affba3cee5f96c2080bd
constraints/shift.sdc          d6b0131865bf9967a671e80e4a6ac999
sources.md5                    d93af523b3122569c3d7d55c57dd3d88
=============================  ================================

The top is not released at 1.2 (its layout keeps transitions over the limit), so no top hand-off
of release 1.2 exists, and no top was signed off with these partition views. The top's views
were timed by ``make handoff-timing`` on the development layout of ``80ee6d2`` only (run record
Hand-off timing).

Release 1.0: descriptions and the first complete hand-off
----------------------------------------------------------

The hand-off now holds a scan description and a memory BIST description at each level, both
written by scripts from the handed-over netlist, and ``make handoff`` wrote every file of both
levels for the first time. The layouts are those of the last full sign-off, at commit dbed533
(``build/prach_top/final.odb`` and ``final.v``, and the partition's). The netlist simulations that
use both descriptions are in the run record Netlist simulations of the routed levels.

Scan description
~~~~~~~~~~~~~~~~

Cause
^^^^^

The description counted its 40 ns tester cycle from the ``test_clk`` rising edge at which
``test_phase`` rises, and gave only the times of ``scan_in``, ``scan_out`` and ``scan_en``. The
tester protocol now changes the scan and functional inputs 25 ns after the top's shift edge and
strobes the outputs 35 ns after it. Counted from the old start those fall at 35 ns, after all five group edges, and
at 45 ns, in the next cycle, so a pattern written from the description would be one cycle off on
every vector. The functional ports and the JTAG ports had no times at all.

Fix
^^^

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
~~~~~~~~~~~~~~~~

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
~~~~~~~~~~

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
~~~~~~~~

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
~~~~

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
~~~~~~~~~~~~~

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
