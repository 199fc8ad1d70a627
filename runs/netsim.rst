Netlist simulations of the routed levels
========================================

The project's netlist simulations were run on the final netlists that the flow left in the build
tree at commit dbed533: ``build/prach_top/final.v`` (md5 3acada08...) and
``build/prach_branch/final.v`` (md5 b4ccb7c7...), the partition that the top was laid
out with. These are the layouts of the last full sign-off (run record Top: outline, global route and
first routed sign-off), before the partition port registers and the port buffer strip. The runs
will be repeated on the final layouts, and every figure below changes with the chains.

The cells run without delays or timing checks, so these runs check connectivity, order and
function, not the timing of the tester protocol. The simulator used 3 threads.

Commands
--------

The scan descriptions were written next to the logs, because the defaults of the shift and
capture targets write them into the levels' build folders::

   make -f tests/netlist/netsim.mk netsim-shift LEVEL=prach_branch NETLIST=build/prach_branch/final.v \
      NETSIM_DIR=$OUT SCAN_DESCRIPTION=$OUT/scan_prach_branch.json
   make -f tests/netlist/netsim.mk netsim-shift LEVEL=prach_top NETLIST=build/prach_top/final.v \
      PARTITION_NETLIST=build/prach_branch/final.v NETSIM_DIR=$OUT SCAN_DESCRIPTION=$OUT/scan_prach_top.json
   make -f tests/netlist/netsim.mk netsim-bist TOP_NETLIST=build/prach_top/final.v \
      PARTITION_NETLIST=build/prach_branch/final.v NETSIM_DIR=$OUT
   make -f tests/netlist/netsim.mk netsim-capture TOP_NETLIST=build/prach_top/final.v \
      PARTITION_NETLIST=build/prach_branch/final.v NETSIM_DIR=$OUT \
      CAPTURE_TOP_SCAN=$OUT/capture_scan_prach_top.json \
      CAPTURE_PARTITION_SCAN=$OUT/capture_scan_prach_branch.json
   make -f tests/netlist/netsim.mk netsim-xcheck TOP_NETLIST=build/prach_top/final.v \
      PARTITION_NETLIST=build/prach_branch/final.v NETSIM_DIR=$OUT
   make -f tests/netlist/netsim.mk netsim-bist-rtl NETSIM_DIR=$OUT

Results
-------

====================  ===============================================  =========  ============
run                   simulated                                        wall time  result
====================  ===============================================  =========  ============
shift, prach_branch   16 chains, 454 shifts of 40 ns                   2.2 s      SHIFT PASS
shift, prach_top      16 chains, 2,362 shifts of 40 ns                 9.4 s      SHIFT PASS
BIST, final netlists  a clean run and one with a stuck bit, 20 banks   13.3 s     BIST PASS
BIST, RTL             the same two runs on the RTL                     1.5 s      BIST PASS
capture, prach_top    one capture cycle of five ordered events         10.3 s     CAPTURE PASS
X check, prach_top    30 control outputs, cycles 4 to 400 after reset  1.4 s      XCHECK PASS
====================  ===============================================  =========  ============

Scan shift
----------

Each shift run loads twice the longest chain plus 64 patterns (walking one, alternating, then a
pseudo-random stream per chain) and compares every ``scan_out`` strobe with ``scan_in`` delayed by
the chain length of the scan description. At the top it also taps each partition's ``scan_out``
and checks every partition segment, and it checks that each partition's ``clk`` pin rises 5, 10,
15 and 20 ns after the top's edge (9,448 partition clock edges). The measured lengths equal the
described ones on every chain:

=========  ======================  ===========  ===========  ===============
chains     each partition segment  top segment  whole chain  partition alone
=========  ======================  ===========  ===========  ===============
0 to 8     195                     369          1,149        195
9 to 13    195                     368          1,148        195
14 and 15  194                     368          1,144        194
=========  ======================  ===========  ===========  ===============

::

   chain  0 scan_in[0] -> scan_out[0]: described 1149, measured 1149 (u_branch0 195, u_branch1 195, u_branch2 195, u_branch3 195, top 369)
   chain 15 scan_in[15] -> scan_out[15]: described 1144, measured 1144 (u_branch0 194, u_branch1 194, u_branch2 194, u_branch3 194, top 368)
   SHIFT PASS: prach_top, 16 chains, 2362 shifts, longest chain 1149
   SHIFT PASS: prach_branch, 16 chains, 454 shifts, longest chain 195

The shift benches take only the chains from the scan description and keep their own tester
timing. The top's bench drives ``scan_in`` 2 ns after the top's edge and strobes ``scan_out`` where
``test_phase`` rises. A copy of the top's bench that drives at 0 ns and strobes at 10 ns of the
description's tester cycle (15 ns and 5 ns before the top's edge) gave the same
``SHIFT PASS`` on the top. That copy is not part of the project.

Memory BIST
-----------

The bench starts a run through the TAP with resets of minimum length and the datapath idle, polls
the MBIST register every 500 ``test_clk`` cycles, and checks the SRAM pins of all 20 banks. The
second run holds bit 42 of word 137 of bank 9 (``u_branch2``, lane 1) at 0::

   bist: after 8 polls, 42.3 us: running 0 done 1 fail 0 banks 00000000000000000000
   bist: 5120 to 5120 BIST accesses a bank, 0 accesses next to an A_BIST_EN change
   sram check: bank 9 (bist_tb.dut.u_branch2.g_lane[1].u_lane.u_bank.u_macro.u_pin_check) has bit 42 of word 137 stuck at 0
   bist: after 8 polls, 42.3 us: running 0 done 1 fail 1 banks 00000000001000000000
   BIST PASS

The run's length is not printed by the bench. For this record a probe module, bound into the
clean run on both the final netlist and the RTL, counted core cycles at the controller and at the
ports:

============================================  ===========  =======  =====
figure                                        description  netlist  RTL
============================================  ===========  =======  =====
request (``bist_busy``) to done               5,147        5,147    5,147
``A_BIST_EN`` of bank 19 high                 5,134        5,134    5,134
``fe0_ready`` low                             5,147        5,147    5,147
start set in the TAP to request (core edges)  3            3        3
============================================  ===========  =======  =====

The probe samples at the bench's ``clk_core`` edge and sees a register's new value one edge
late, so it printed 4 core edges from start to request. The description's 5,134 is the enable and
drain cycles around the march (2 + 5,120 + 12).

Capture and X check
-------------------

The capture bench loads the chains, gives one capture cycle and unloads. The top's
``branch_cfg_loaded[b]`` registers capture their D input at the top's edge, and each partition's
``cfg_loaded_q`` takes the top register's new value at its own edge::

   capture: event 1, top at  0.0 ns after the top's edge
   capture: event 5, u_branch0 at 20.0 ns after the top's edge
   capture: u_branch0.cfg_loaded_q 1, expected 1 (the top register's new value)
   CAPTURE PASS

The X check releases the three resets together and requires every control output to be 0 or 1
from the fourth ``clk_core`` cycle after the release. Each was known from the first cycle::

   xcheck: 30 outputs checked from cycle 4 to 400 after reset
   XCHECK PASS

Failing runs
------------

Each check was run once more with a fault, on the same netlists, and failed:

==================================================  =======================================================
fault                                               result
==================================================  =======================================================
``SHIFT_FAULT='+swap_a=3 +swap_b=12'``, top         SHIFT FAIL on chains 3 and 12 and their segments
``BIST_FAULT='+fault_bank=9 +expect_fail_bank=4'``  BIST FAIL, bank fail bits 00000000001000000000
``CAPTURE_FAULT=+single_event``                     CAPTURE FAIL: 4 checks, the old value in each partition
``XCHECK_FAULT=+no_reset``                          XCHECK FAIL, scan_out[0] is x in cycle 4
==================================================  =======================================================

Not run
-------

The layout flow was not run, so these figures are from the layouts named above. No run used SDF
delays, so the tester protocol's windows are checked only by the constraints, and the current
constraints still time the previous protocol (run record Hand-off descriptions). The BIST runs
cover an idle datapath only. What a run does to records in the FIFO's bank is tested by the RTL
bench's bist run, which was not repeated here.

Final layouts
-------------

The same simulations ran again, through ``make signoff`` at each level of a clean checkout
(commit ``1c22c63`` for the partition, ``f4a31e2`` for the top), on the final netlists with the
partition port registers and the port buffer strip. The X check now runs only with the top's
list, because it simulates the top with its partitions.

====================  ===============================================  ============
run                   simulated                                        result
====================  ===============================================  ============
shift, prach_branch   16 chains of 194 and 195 flops, 454 shifts       SHIFT PASS
shift, prach_top      16 chains of 1,162 to 1,167 flops, 2,398 shifts  SHIFT PASS
BIST, final netlists  a clean run, and a stuck bit in bank 9           BIST PASS
capture, prach_top    one capture cycle of five ordered events         CAPTURE PASS
X check, prach_top    30 control outputs, cycles 4 to 400 after reset  XCHECK PASS
====================  ===============================================  ============

::

   chain  0 scan_in[0] -> scan_out[0]: described 1167, measured 1167 (u_branch0 195, u_branch1 195, u_branch2 195, u_branch3 195, top 387)
   chain 15 scan_in[15] -> scan_out[15]: described 1162, measured 1162 (u_branch0 194, u_branch1 194, u_branch2 194, u_branch3 194, top 386)
   SHIFT PASS: prach_top, 16 chains, 2398 shifts, longest chain 1167
   bist: after 8 polls, 42.3 us: running 0 done 1 fail 1 banks 00000000001000000000
   bist: 5120 to 5120 BIST accesses a bank, 0 accesses next to an A_BIST_EN change

The top's segment grew from 368 and 369 flops to 386 and 387 with the 364 port registers. The
cells still run without delays, so these runs check connectivity, order and function; the
tester protocol's timing is checked by the sign-off timing of ``shift`` and ``capture``.
