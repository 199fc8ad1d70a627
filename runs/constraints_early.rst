Early constraint check of the partition
=======================================

The four modes of the partition were read against its synthesized netlist by the sign-off
command's early run, with scratch port budgets for the partition.

Cause
-----

The first run failed the exceptions check::

  FAIL  exceptions   2 of 3 items passed
        fail paths: 2 of 13 exceptions match no path in any mode:
        set_false_path at constraints/prach_branch/interfaces.sdc:37,
        set_false_path at constraints/prach_branch/interfaces.sdc:38

In function the scan ends were cut by false paths. Before scan insertion ``scan_in`` drives
nothing and ``scan_out`` is tied low, so neither exception matched a path, and an early run on a
netlist of the synthesis stage would always fail.

Fix
---

The false paths were removed at both levels. In function and bist the scan ends are held to a
3.9 ns budget against the core clock, which they meet with room, so no exception is needed.

Results
-------

===========  ==========  ======  ==========  ==========
run          exceptions  sdc     constrained  verdict
===========  ==========  ======  ==========  ==========
before       2 of 3      42/42   33/33       FAIL
after        3 of 3      42/42   33/33       PARTIAL
===========  ==========  ======  ==========  ==========

The top's early run on a scratch synthesis passed lock, constrained and exceptions. Its sdc
check failed only on derates of the partitions, because the scratch partition view stood for
all three corners and was read as a typical-only view. Slack, clock latencies and reference
pins were not judged, since an early run uses ideal clocks.

Top, placed design
------------------

The first early run on the placed top (CI, with the partition's routed views) failed
constrained in shift and capture::

  fail clock/shift: 435 register clock pins have no clock: u_apb_registers.access_core$_DFFE_PP0P_/CLK, ...

The shift clocks were created on the driver of the net at each clock mux's second input. After
placement repair a buffer drove u_clock_core's mux input, so shift_clk_top was defined on that
buffer and never reached u_clock_apb's mux, which hangs on another buffer of the same register.
The constraints now walk back through buffers to the divider register itself.

======================  ============  ==============
run                     constrained   verdict
======================  ============  ==============
placed top, before      31 of 33      FAIL
placed top, after       33 of 33      PARTIAL
======================  ============  ==============
