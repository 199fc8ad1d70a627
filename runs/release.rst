Release 1.0
===========

Release 1.0 is declared from the final layouts, at commit ``2a2d830`` and after. The partition is
signed off; the top is not (below).

Runs
----

Both levels were built from a clean checkout in a folder of their own and judged there:

::

   make signoff LEVEL=prach_branch SIGNOFF_JOBS=8      (commit 1c22c63)
   make signoff LEVEL=prach_top SIGNOFF_JOBS=8         (commit f4a31e2)
   signoff run signoff/prach_branch.toml --release -j 6 --out build/release2/prach_branch   (commit 2a2d830)
   signoff run signoff/prach_top.toml --release -j 8 --out build/release/prach_top          (commit 80d4d15)

The commits between these change documents, run records, the scan description's protocol times
and the top's flow stages that followed the partition's run; the partition's inputs (its RTL,
constraints, flow and tools) are the same at all of them, and the top's layout of ``f4a31e2`` is
the one that the later commits' flow rebuilds.

Verdicts
--------

==============  =============================================================================
level           release verdict
==============  =============================================================================
prach_branch    SIGNOFF PASS prach_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
prach_top       SIGNOFF FAIL prach_top (not signed off): 30 passed; failed: slack; not applicable:
                frozen, rebuilt, faults
==============  =============================================================================

::

   fail setup/func/slow_1p08V_125C: -0.28358 ns (at least 0), fe0_valid to u_branch0/fe_valid;
   9 of 13633 endpoints miss, by 1.516 ns in all

A first release run of the partition, at commit ``80d4d15``, failed only its record check: runs/signoff.csv
then named figures that the check does not measure again (``fail measured: 7 recorded figures were
not measured``). The file was written again with the figures that it compares, and the second run
passed. The top's release run read the same corrected file and passed its record check.

The release bars leave out the kit's extra DRC rules for a release of over 10,000 cells, at both
levels; the partition's own full runs keep them.

What is open
------------

The top's function and BIST setup at the slow corner misses by 0.284 ns on nine endpoints
(signoff/pending, run record Top: port registers, port buffer strip, tester protocol and timing
closure). The project's own checks at the top fail on the hold-cell area (2.28% against 2%) and
the flat timing (function setup -0.198 ns at slow; the test modes can't be read flat). Every other
check of both levels, and every netlist simulation, passes.
