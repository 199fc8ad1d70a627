Releases
========

Release 1.0
-----------

Release 1.0 is declared from the final layouts, at commit ``2a2d830`` and after. The partition is
signed off; the top is not (below).

Runs
~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~

The top's function and BIST setup at the slow corner misses by 0.284 ns on nine endpoints
(signoff/pending, run record Top: port registers, port buffer strip, tester protocol and timing
closure). The project's own checks at the top fail on the hold-cell area (2.28% against 2%) and
the flat timing (function setup -0.198 ns at slow; the test modes can't be read flat). Every other
check of both levels, and every netlist simulation, passes.

Release 1.1
-----------

Release 1.1 is declared from the layouts of commit ``06088eb``. Both levels are signed off.

Runs
~~~~

A clone of the project was built by make into an empty build folder at commit ``737f748`` and
brought up to each later commit by make, which reruns a stage when its inputs' content changes.
Each level was then judged there by ``make signoff`` with the release bars, which rebuilds it to
GDS and views, runs the sign-off command and the project's own checks and netlist simulations:

::

   make signoff LEVEL=prach_branch SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6    (commit bb3213d)
   make signoff LEVEL=prach_top SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8       (commit bb3213d, then 06088eb)

runs/signoff.csv was written before these runs from partial sign-off runs of the same layouts
(bench, size, placement, routing, power, slack, constrained and exceptions). The top's power
there is its own power plus the partitions' from their run, as the full run adds them, because
the partial run could not take the partitions' power from a full run of theirs. Each release
run's record check passed against that file, which was then written again from the release
runs' own reports (``scripts/signoff_figures.py``).

Verdicts
~~~~~~~~

==============  =========  =============================================================
level           commit     release verdict
==============  =========  =============================================================
prach_branch    bb3213d    SIGNOFF PASS prach_branch: 30 passed; not applicable: frozen,
                           rebuilt, levels, faults
prach_top       bb3213d    SIGNOFF PASS prach_top: 31 passed; not applicable: frozen,
                           rebuilt, faults; the project's flat timing failed
prach_top       06088eb    SIGNOFF PASS prach_top: 31 passed; not applicable: frozen,
                           rebuilt, faults
==============  =========  =============================================================

The first top passed the sign-off command and every project check but the flat timing, in
function and BIST at slow (``scan_out[12]`` -0.081 ns against the mean arrival of all core
registers, partitions included; +0.353 ns in the top's own sign-off). The top's routed repair
now takes the core's outputs 0.5 ns past their budgets, and the top was built and judged again
at ``06088eb`` (run record of the top's closure for release 1.1). The partition's inputs are the
same at both commits.

Project checks and simulations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``make signoff`` ran the project's checks and netlist simulations after the sign-off
command, on the same layouts:

=================================  ====================================================
check                              result
=================================  ====================================================
hold cells                         partition 1.494%, top 1.015% of cell area (limit 2%)
flat timing, both levels           every mode passes at both corners; function and BIST
                                   setup +0.193 ns at slow, hold +0.041 ns at fast;
                                   shift and capture setup +1.138 ns, hold +0.071 ns
static drop, function              both levels added 0.980% ``VDD``, 0.522% ``VSS``
                                   (partition 0.203% of its 0.6%, top 0.776% of 1.0%)
static drop, shift (estimate)      0.347% ``VDD``, 0.212% ``VSS``
TopMetal2 spacing, channels        pass
shift simulation                   16 chains at both levels (top 1,165 to 1,170 flops)
X check, BIST, ordered capture     XCHECK PASS, BIST PASS (clean and bank 9 faulty),
                                   CAPTURE PASS
clock slew                         no limit in the constraints, so nothing judged
=================================  ====================================================

Sign-off's own figures: the partition's setup +0.543 ns (its ``corr_data`` outputs at slow) and
hold +0.069 ns, insertion 1.175 ns, IR 0.166%; the top's setup +0.193 ns and hold +0.093 ns
(shift at fast), IR 0.919%, power 287.7 mW. Mutants 29 of 30 and 18 of 20 at the partition, 26
of 30 and 18 of 20 at the top; coverage 97.2% and 95.3% of lines and branches at the partition,
97.9% and 94.5% at the top.

The release bars leave out the kit's extra DRC rules for a release of over 10,000 cells, at both
levels.

Release 1.2
-----------

Release 1.2 is declared from the layouts of commit ``48e28f1``. Both levels are signed off.

Runs
~~~~

A fresh clone of the project at commit ``48e28f1``, with an empty build folder and the lock
copied in, built and judged both levels with the release bars:

::

   make signoff LEVEL=prach_branch SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6
   make gds LEVEL=prach_top                 (beside the partition's sign-off, once its views were written)
   make signoff LEVEL=prach_top SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8

Each ``make signoff`` rebuilds its level to GDS and views where needed, runs the sign-off command
and then the project's checks and netlist simulations. The final DEFs came out with the sums of
the development builds whose sign-off figures runs/signoff.csv holds
(``5ff189d4587502a0a429da38782722ca`` for the partition at commit ``af16118``,
``80746231ac1fb22e4b54178e2ed3a99c`` for the top at commit ``de2f60e``), and the figures that
``scripts/signoff_figures.py`` wrote from the release reports equal that file's. The top's power
in that file was taken from a run of the power check on the same layouts with the partition's
run beside it (292.02 mW), because the development run of the top had none and counted the
partitions at 0 mW.

Verdicts
~~~~~~~~

==============  =========  =============================================================
level           commit     release verdict
==============  =========  =============================================================
prach_branch    48e28f1    SIGNOFF PASS prach_branch: 30 passed; not applicable: frozen,
                           rebuilt, levels, faults
prach_top       48e28f1    SIGNOFF PASS prach_top: 31 passed; not applicable: frozen,
                           rebuilt, faults
==============  =========  =============================================================

Project checks and simulations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``make signoff`` ran the project's checks and netlist simulations after the sign-off
command, on the same layouts, and every one passed:

=================================  ====================================================
check                              result
=================================  ====================================================
hold cells                         partition 1.823%, top 1.638% of cell area (limit 2%);
                                   spares counted apart (1.489% and 1.098%)
clock-path transition              every mode at both corners at both levels, against
                                   0.5 ns: at most 0.389 ns (partition), 0.117 ns (top)
flat timing, both levels           every mode passes at both corners; function and BIST
                                   setup +0.107 ns at slow, hold +0.055 ns at fast;
                                   shift and capture setup +1.373 ns, hold +0.109 ns
scan enable in capture (flat)      hold at ``u_branch0`` +3.185 ns slow, +1.933 ns fast;
                                   setup to the top's next edge +8.180 ns slow
static drop, function              both levels added 0.996% ``VDD``, 0.529% ``VSS``
                                   (partition 0.208% of its 0.6%, top 0.787% of 1.0%)
static drop, shift (estimate)      0.361% ``VDD``, 0.204% ``VSS``
TopMetal2 spacing, channels        pass
shift simulation                   16 chains at both levels (top 1,165 to 1,170 flops)
X check, BIST, ordered capture     XCHECK PASS, BIST PASS (clean and bank 9 faulty),
                                   CAPTURE PASS
=================================  ====================================================

Sign-off's own figures: the partition's setup +0.434 ns and hold +0.062 ns, clock insertion
1.257 ns against the specification's 1.2 ns (open), IR 0.220%, 55.3 mW; the top's setup +0.100
ns and hold +0.100 ns, IR 0.932%, 292.0 mW. Mutants 29 of 30 and 18 of 20 at the partition, 26
of 30 and 18 of 20 at the top; coverage 97.2% and 95.3% of lines and branches at the partition,
97.9% and 94.5% at the top. The release bars leave out the kit's extra DRC rules for a release of
over 10,000 cells, at both levels.

The hand-off of both levels was written in the same clone from these layouts (run record
Hand-off, section Release 1.2).

Before this run, the partition alone had been released at commit ``338f107`` (SIGNOFF PASS, 30
checks, setup +0.694 ns, hold +0.077 ns, insertion 1.297 ns), while the top kept transitions over
the limit. The partition was laid out again since, with its outputs loaded by 0.1 pF (run record
Transition limits), and that first partition release is superseded.

Release 1.3
-----------

Release 1.3 is declared from the layouts of commit ``8a7eab7``: release 1.2's partition, and the
top after the change in metal (run record Top: profile stream state in STATUS). Both levels are
signed off, the top with the frozen check against release 1.2's top.

Runs
~~~~

A fresh clone of the project at commit ``8a7eab7``, with an empty build folder and the lock
copied in, ran:

::

   make eco-signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

It builds both levels to GDS and views as release 1.2's flow does, applies the change to a copy of
the sources and synthesizes it, runs the ECO stage on the top's final database, runs the
partition's sign-off with its checks and shift simulation, then the sign-off command on
signoff/prach_top_eco.toml with the top's checks and netlist simulations. The final DEFs of the
build were release 1.2's (``5ff189d4...`` and ``80746231...``), so the ECO started from release
1.2's top, and its own DEF was ``89c03887d1bb116abe53ffdbb0b5196c``. The run took 59 minutes.

Verdicts
~~~~~~~~

==============  =========  =============================================================
level           commit     release verdict
==============  =========  =============================================================
prach_branch    8a7eab7    SIGNOFF PASS prach_branch: 30 passed; not applicable: frozen,
                           rebuilt, levels, faults
prach_top       8a7eab7    SIGNOFF PASS prach_top_eco: 32 passed; not applicable: rebuilt,
                           faults
==============  =========  =============================================================

The top's frozen check passed with ``base_layers``, ``placement``, ``clock_tree``, ``pins`` and
``outline`` kept, save for the three spare cells that it lists. Its equivalence check compared
the layout with the changed RTL's synthesis, and its RTL check with the changed RTL.

Project checks and simulations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ====================================================
check                              result
=================================  ====================================================
hold cells                         partition 1.823%, top 1.638% of cell area (limit 2%)
clock-path transition              every mode at both corners at both levels: at most
                                   0.389 ns (partition), 0.117 ns (top)
flat timing, both levels           every mode passes at both corners; function and BIST
                                   setup +0.106 ns at slow, hold +0.056 ns at fast;
                                   shift and capture setup +1.385 ns, hold +0.109 ns
scan enable in capture (flat)      hold at ``u_branch0`` +3.189 ns slow, +1.935 ns fast;
                                   setup to the top's next edge +8.165 ns slow
static drop, function              both levels added 0.996% ``VDD``, 0.529% ``VSS``
static drop, shift (estimate)      0.361% ``VDD``, 0.204% ``VSS``
TopMetal2 spacing, channels        pass
shift simulation                   16 chains at both levels (top 1,166 to 1,170 flops)
X check, BIST, ordered capture     XCHECK PASS, BIST PASS (clean and bank 9 faulty),
                                   CAPTURE PASS
=================================  ====================================================

Sign-off's figures at the top: setup +0.098 ns, hold +0.100 ns, IR 0.932%, 292.06 mW, mutants 26
of 30 and 18 of 20, coverage 97.97% and 94.60% on the changed RTL. The partition's are release
1.2's. The hand-off was written in the same clone from these layouts at commit ``c97cc6c``, which
adds the ECO's hand-off targets and changes no input of a layout stage (run record Hand-off,
section Release 1.3).

Release 1.4
-----------

Release 1.4 is declared from the layouts of commit ``fde42f4``, both levels built from release
1.4's RTL by the flow (run record Power recovery). Both levels are signed off.

Runs
~~~~

A fresh clone of the project at commit ``fde42f4``, with an empty build folder and the lock copied
in, ran:

::

   make signoff LEVEL=prach_branch SIGNOFF_FLAGS=--release
   make signoff LEVEL=prach_top SIGNOFF_FLAGS=--release

Each builds its level to GDS and views, runs the sign-off command under the release bars, then the
project's checks and netlist simulations. The two took 44 minutes, since the router took the
stages whose inputs it had seen from its own store. The final DEFs were
``a5924cab8ce4d80a4ca2a91e683cf3bd`` (partition) and ``66a16aba1571f755edae5c6658d26cf9`` (top),
the partition's the same as that of the run that wrote the record (commit ``550c715``). The top's
differs from that run's by commit ``29379c4``, which the record's tolerances took: every figure
was within them.

Verdicts
~~~~~~~~

==============  =========  =============================================================
level           commit     release verdict
==============  =========  =============================================================
prach_branch    fde42f4    SIGNOFF PASS prach_branch: 30 passed; not applicable: frozen,
                           rebuilt, levels, faults
prach_top       fde42f4    SIGNOFF PASS prach_top: 31 passed; not applicable: frozen,
                           rebuilt, faults
==============  =========  =============================================================

Project checks and simulations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ====================================================
check                              result
=================================  ====================================================
hold cells                         partition 0.732%, top 1.696% of cell area (limit 2%)
clock-path transition              every mode at both corners at both levels: at most
                                   0.414 ns (partition), 0.213 ns (top)
flat timing, both levels           every mode passes at both corners; function and BIST
                                   setup +0.152 ns at slow, hold +0.052 ns at fast;
                                   shift and capture setup +1.406 ns, hold +0.052 ns
scan enable in capture (flat)      hold at ``u_branch0`` +6.791 ns slow, +3.270 ns fast;
                                   setup to the top's next edge +2.335 ns slow
static drop, function              both levels added 0.866% ``VDD``, 0.448% ``VSS``
static drop, shift (estimate)      0.347% ``VDD``, 0.195% ``VSS``
TopMetal2 spacing, channels        pass
shift simulation                   16 chains at both levels (1,166 to 1,171 flops a chain)
X check, BIST, ordered capture     XCHECK PASS, BIST PASS (clean, bank 9 and bank 19
                                   faulty), CAPTURE PASS with the clock gate cells
=================================  ====================================================

Sign-off's figures: partition setup +0.144 ns, hold +0.049 ns, IR 0.186%, 46.74 mW, clock
insertion 1.331 ns, mutants 29 of 30 and 19 of 20, coverage 97.3% and 95.3%; top setup
+0.128 ns, hold +0.094 ns, IR 0.780%, 230.05 mW with the partitions, mutants 26 of 30 and 18 of
20, coverage 97.96% and 94.30%. The hand-off was written in the same clone (run record Hand-off,
section Release 1.4).

At earlier commits, sign-off's lock check now fails on ``tb/`` alone, since their testbench is
older than the one locked for this release. Release 1.3 is rebuilt with ``make eco-signoff`` at
commit ``8a7eab7``, whose ECO targets are no longer in the mainline.

Release 1.5 candidate
---------------------

The mended RTL (run record RTL faults) was laid out at commit ``4c390b1``: the top laid out
again, the partition's layout that of release 1.4. Both levels passed sign-off under the release
bars, but the top's hold cells are over their target, so release 1.5 is not declared.

Runs
~~~~

A fresh clone of the project at commit ``4c390b1``, with an empty build folder and the lock copied
in, ran ``make LEVEL=prach_branch gds abstract`` and then ``make signoff LEVEL=prach_branch`` and
``make signoff LEVEL=prach_top`` side by side, each with ``SIGNOFF_FLAGS=--release``: the top
needs only the partition's views to be laid out, and its sign-off read the partition's finished
run at its end. The whole took 44 minutes. The partition's final DEF was
``a5924cab8ce4d80a4ca2a91e683cf3bd``, release 1.4's, and the top's
``5370a3d1d54b6afdd6e11dc741083f7e``, the layout judged last in the run record RTL faults. The
lock holds only the limits, which are the same at every release's commit.

Verdicts
~~~~~~~~

==============  =========  =============================================================
level           commit     release verdict
==============  =========  =============================================================
prach_branch    4c390b1    SIGNOFF PASS prach_branch: 30 passed; not applicable: frozen,
                           rebuilt, levels, faults
prach_top       4c390b1    SIGNOFF PASS prach_top: 31 passed; not applicable: frozen,
                           rebuilt, faults
==============  =========  =============================================================

Project checks and simulations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ====================================================
check                              result
=================================  ====================================================
hold cells                         partition 0.732%; top **2.978%**, 1,991 cells, over
                                   the 2% limit (release 1.4: 461 cells, 1.696%)
clock-path transition              every mode at both corners at both levels pass; worst
                                   top clock pin 0.212 ns
flat timing, both levels           every mode passes at both corners
static drop, function              both levels added at most 0.866% ``VDD``
static drop, shift (estimate)      at most 0.348% ``VDD``
TopMetal2 spacing, channels        pass
shift simulation                   16 chains at both levels
X check, BIST, ordered capture     XCHECK PASS, BIST PASS (clean, bank 9 and bank 19
                                   faulty), CAPTURE PASS
=================================  ====================================================

Sign-off's figures at the top: setup +0.058 ns (the core reset's path to ``u_branch3``'s
``rst_n``), hold +0.100 ns, IR 0.780%, 231.33 mW with the partitions (44.36 mW in the top's own
cells), mutants 26 of 30 and 18 of 20, coverage 98.54% and 95.13%, no pin over a transition
limit. The partition's figures are release 1.4's: setup +0.144 ns, hold +0.049 ns, 46.74 mW.

The top's hold cells rose from 461 to 1,991 with this layout's ECO. The cause was not found in
this run: the layout of run 72 in runs.csv had 1.735%, before the partition reset buffer, the
scan tail changes and the halfway split. No hand-off was written.

Release 1.5
-----------

Release 1.5 is declared from the layouts of commit ``36befad``: the mended RTL (run record RTL
faults), with the partition's layout that of release 1.4 and the top laid out again with its
routed ECO's hold repair aimed at 0.02 ns (run record Hold cells). Both levels are signed off.

Runs
~~~~

A fresh clone of the project at commit ``36befad``, with an empty build folder and the lock copied
in (the lock check passed), ran at 8 threads:

::

   make LEVEL=prach_branch gds abstract
   make signoff LEVEL=prach_branch SIGNOFF_FLAGS=--release     (side by side with the next)
   make signoff LEVEL=prach_top SIGNOFF_FLAGS=--release

The whole took 52 minutes, since the router took the stages whose inputs it had seen from its own
store. The final DEFs were ``a5924cab8ce4d80a4ca2a91e683cf3bd`` (partition), release 1.4's, and
``932c02afd3fd0e3629f7cca3846a39b7`` (top), the same as the development build's at commit
``4d56972`` in run record Hold cells.

Verdicts
~~~~~~~~

==============  =========  =============================================================
level           commit     release verdict
==============  =========  =============================================================
prach_branch    36befad    SIGNOFF PASS prach_branch: 30 passed; not applicable: frozen,
                           rebuilt, levels, faults
prach_top       36befad    SIGNOFF PASS prach_top: 31 passed; not applicable: frozen,
                           rebuilt, faults
==============  =========  =============================================================

Project checks and simulations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ====================================================
check                              result
=================================  ====================================================
hold cells                         partition 0.732% (308 cells), top 1.745% (1,195
                                   cells) of cell area (limit 2%)
clock-path transition              every mode at both corners at both levels: at most
                                   0.414 ns (partition), 0.212 ns (top)
flat timing, both levels           every mode passes at both corners; function and BIST
                                   setup +0.069 ns at slow, hold +0.007 ns at fast;
                                   shift and capture setup +1.466 ns, hold +0.050 ns
scan enable in capture (flat)      hold at ``u_branch0`` +6.445 ns slow, +3.161 ns fast;
                                   setup to the top's next edge +3.505 ns slow
static drop, function              both levels added 0.866% ``VDD``, 0.448% ``VSS``
static drop, shift (estimate)      0.348% ``VDD``, 0.195% ``VSS``
TopMetal2 spacing, channels        pass; channels 39.68 um, no cells
shift simulation                   16 chains at both levels (partition 194 or 195
                                   flops a chain, top 1,173 to 1,178)
X check, BIST, ordered capture     XCHECK PASS, BIST PASS (clean, bank 9 and bank 19
                                   faulty), CAPTURE PASS with the clock gate cells
=================================  ====================================================

Sign-off's figures: partition setup +0.144 ns, hold +0.049 ns, IR 0.186%, 46.74 mW, clock
insertion 1.331 ns, mutants 29 of 30 and 19 of 20, coverage 98.66% and 97.67%; top setup
+0.067 ns (function and BIST at slow), hold +0.078 ns (fast), shift and capture setup +1.568 ns
at slow, IR 0.780%, 230.94 mW with the partitions (43.97 mW in the top's own cells: registers
20.11, clock tree 7.58, logic 14.16, SRAMs 2.11), mutants 26 of 30 and 18 of 20, coverage 98.54%
and 95.13%. The record check compared the top with the figures that run 72 (runs.csv) wrote to
runs/signoff.csv, and passed; runs/signoff.csv now holds this run's figures of the top. The flat
hold at fast in function and BIST, +0.007 ns, is the release's thinnest margin: it lies at the
top's outputs ``dl_out_data[13]`` and ``det_zone[4]`` against their minimum output budget (release 1.4's flat
hold at fast was +0.052 ns), where sign-off's timing of the top reads +0.196 ns and +0.197 ns at
the same outputs and no hold under +0.078 ns anywhere. The difference between the two was not
looked into. The hand-off was written in the same clone (run record
Hand-off, section Release 1.5).
