Partition: routed repair on sign-off's extraction
=================================================

Release 1.0's partition repaired its routed timing inside the route stage with the router's own
repair, which extracts with the router's engine and one set of parasitics for both corners. It
signed off with +0.003 ns of function setup at slow and +0.072 ns of hold at fast. The top's
routed repair had read long, weakly driven nets up to 0.5 ns optimistic at slow in the same way
(run record of the top's routed repair against sign-off's timing).

Change
------

The partition has an ECO stage of its own after routing (``flow/prach_branch/eco.tcl``), with
the top's rounds, now shared (``repair_routed_scenes`` in ``flow/lib/eco.tcl``): OpenROAD's
extraction with the kit's rules and via resistances, each corner on that SPEF with its
capacitance scaled 1.12 at slow and 0.88 at fast, every mode at both corners as a scene, and
rounds of repair, placement, incremental route and extraction until setup is met and hold
reaches the partition's 0.1 ns margin. The final stage reports on the same extraction, and each
corner's timing view reads the wires scaled for that corner.

The first runs of the shared rounds found that a SPEF read again under a name that was read
before is ignored without a warning, so every round after the first was timed on the wires
from before its repair, with estimated wires on the new nets. One round read +0.430 ns of
setup where sign-off read +0.207 ns (a new 510 um net at 0.09 pF estimated against 0.50 pF
extracted). The scenes are now defined first and each extraction is read into every scene by
corner.

Estimates
---------

The flow's estimates were also moved to sign-off's scaling (capacitance only, by corner, and
20 ohm vias). With them the partition's placement built a tree of 606 buffers and inverters
behind the tie cell of its 3,267 reset-less register pins, which sign-off's slew check failed
at slow (a ``buf_1`` driving 290 um, 2.78 ns against 2.51 ns). Removing such trees after
placement cured the slew, but the partition's clock insertion then rose over the
specification's 1.2 ns. The three variants were built with the new ECO stage and timed by
sign-off's slack, electrical and clocks checks:

=================================================  ==========  =========  =========  =========
variant                                            insertion   setup      hold       checks
=================================================  ==========  =========  =========  =========
sign-off's estimates and tie trees removed         1.251 ns    +0.202 ns  +0.101 ns  pass
release 1.0's estimates, tie trees removed         1.255 ns    +0.468 ns  +0.118 ns  pass
release 1.0's estimates and placement              1.175 ns    +0.551 ns  +0.125 ns  pass
=================================================  ==========  =========  =========  =========

Setup is function at slow and hold function at fast. Removing the tie trees raised the
insertion in both variants that did it. The estimates and the placement stay as in release 1.0,
and the layout is release 1.0's up to routing; its ECO stage sets the last slack. The top uses
the same estimates. Whether sign-off's estimates would serve with a tree build aimed at the
insertion target was not tried.
