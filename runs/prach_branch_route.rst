Partition routing and sign-off
==============================

The partition was taken from the clock tree through global routing, timing repair, antenna
repair, detailed routing and fill to the final database, DEF, netlist and GDS, and its views
were written from the routed database. Each stage is a make target that saves a database. The
router ran on 6 threads. Timing in the flow is at slow (setup) and fast (hold) in the function
mode.

Global route without layer adjustments
--------------------------------------

The sign-off command's notes for this kit recommend reducing the capacity of Metal2 and Metal3 in
global routing, to keep room for pin access. On this floorplan every adjustment overflows,
because the east column, 75 um wide beside the SRAM stack, carries every bus between the
channels and has no spare track. Each setting was routed once on the clock tree database:

=====================================================  ====================
adjustment (Metal2 / Metal3 / Metal4 / Metal5)          overflow (tracks)
=====================================================  ====================
none                                                    12
0.65 / 0.5 / 0.15 / 0.15                                15,464
0.3 on every layer                                      11,287
0.4 / 0.3 / 0.15 / 0.15                                 8,839
0.2 / 0.15 / 0.05 / 0.05                                2,781
0.1 / 0.1 / 0.05 / 0.05                                 1,771
0.65 / 0.5 / 0.15 / 0.15 west of the column only        7,174
0.3 / 0.3 / 0.15 / 0.15 west of the column only         5,904
=====================================================  ====================

The partition is routed with full capacity. The remaining congestion (16 gcells, 15 of them at
the south-east pin group, where about 280 pins share 110 um) is left to the detailed router,
which closed it in all four runs below::

  [INFO DRT-0199]   Number of violations = 0.

Clock tree on Metal4 and Metal5
-------------------------------

In the platform's wire values Metal4 and Metal5 have a quarter of Metal2's resistance a micron,
so the tree is routed on them (``set_routing_layers -clock``). The tree builder's report:

=================================  ==================  ==================
figure                             Metal2 to Metal5    Metal4 and Metal5
=================================  ==================  ==================
register latency, slow (ps)        1217.6 - 1298.4     1183.0 - 1243.0
skew (ps)                          80.8                60.0
largest slew at a register (ps)    52.9                67.1
=================================  ==================  ==================

Three further settings of the tree builder on the same placement did not lower the latest
register: a slew aim of 120 or 150 ps (depth 6 to 7 with 150 ps, 1095 to 1235 ps), buffers at
most 600 or 1,000 um apart (1225 to 1295 ps, 1182 to 1274 ps), and buf_16 alone (1146 to
1244 ps). The clock pin cannot move toward the middle of the south edge: the lowest SRAM covers
x = 10 to 795 um from y = 15 um, so a tree from there would still enter through the column. The
farthest registers (input buffer at the north edge) lie 2.2 mm of wire from the pin.

SRAM clock branch and hold cells
--------------------------------

With the SRAM clocks 0.7 ns ahead of the registers at slow, the lead was only 0.25 to 0.31 ns at
fast, because the branch's long wires do not speed up with the cells. The SRAM's hold time at
fast is 0.39 ns on data and 0.60 ns on address, so hold repair put 672 delay cells on SRAM
inputs. Hold repair at the clock tree stage also overshot: placement parasitics misjudged the
SRAM branches by up to 0.8 ns, and some address bits got 1 ns of delay cells.

The branch now starts at a buffer beside the clock pin, which drives one buffer for each bank
beside it, and each of these drives its bank's clock pins. Hold repair waits for global routing.

============================================  ===============  ===============  ===============
SRAM branch (global route parasitics)         shared, at bank  own, at pin      root and own
============================================  ===============  ===============  ===============
mean register arrival, slow / fast (ns)       1.28 / 0.56      1.48 / 0.67      1.36 / 0.63
SRAM lead, slow (ns)                          0.65 - 0.72      0.96 - 1.13      0.84 - 1.00
SRAM lead, fast (ns)                          0.25 - 0.31      0.41 - 0.53      0.36 - 0.47
hold cells, share of cell area                2.93% (final)    0.69% (repair)   0.95% (repair)
============================================  ===============  ===============  ===============

Four buffers on the clock port itself loaded the port's driver and delayed every register by
0.1 ns, so the root buffer was kept.

Repair margins
--------------

The first sign-off failed capacitance at four drivers (316 fF against 300 fF) and found 0.039 ns
of setup on a path whose last net carried 0.55 pF at a slew of 2.4 ns, where the router's
extraction read 0.77 ns. Sign-off takes 1.12 times the nominal capacitance at slow, and the
library allows 2.5 ns of slew. Repair now keeps 20% of each load limit and 60% of each slew
limit in hand (``repair_design -slew_margin 60 -cap_margin 20``, before and after routing).

Scan ports and the configuration
--------------------------------

Sign-off's netlist check found a second driver on all 16 ``scan_out`` ports. The RTL ties them
low through buffers, and the stitch moved each port onto its chain's last flop but left the old
net, still named after the port, with its buffers and tie. That cone is now removed back to the
tie (``remove_constant_cone``). The configuration also gained an ``[[allow]]`` for
``test_mode``, which the partition does not read (the top's clock mux and reset bypass act on
it), and a ``[[crossing]]`` of scheme ``other`` for ``rst_n`` in capture, where the top bypasses
its reset synchronizer.

Runs
----

==================================  ==========  ==========  ==========  ==========
figure                              run 1       run 2       run 3       run 4
==================================  ==========  ==========  ==========  ==========
SRAM branch                         shared      shared      root, own   root, own
hold repair at the tree             yes         yes         no          no
repair margins (slew / load)        none        60% / 20%   60% / 20%   60% / 20%
scan port cone removed              no          no          no          yes
setup at global route, slow (ns)    -0.673      -0.673      -0.365      -1.721
setup after repair (ns)             -0.135      +0.169      +0.370      -0.125
setup after routing (ns)            +0.768      +0.438      +0.553      +0.276
hold after routing, fast (ns)       +0.102      +0.102      +0.101      +0.101
router violations                   0           0           0           0
cells                               23,168      23,272      22,817      22,922
cell area (um2)                     391,880     392,627     386,048     388,055
hold cells (share of cell area)                 2.93%       1.12%       1.55%
sign-off setup, slow (ns)           +0.039                  +0.131      -0.319
sign-off hold, fast (ns)            +0.079                  +0.089      +0.096
sign-off register clock latency                             1.37        1.34
sign-off IR drop                                            0.15%       0.12%
sign-off power (mW)                                         54.7        54.9
==================================  ==========  ==========  ==========  ==========

Run 1 was signed off with a netlist fault (an instance and a net of one name at each SRAM clock
buffer), which failed every check that reads the netlist; run 2 was not signed off. Timing in
the flow is the router's extraction, and sign-off's slow corner takes 1.12 times its
capacitance.

Port nets under the lowest bank
-------------------------------

Run 4 differs from run 3 only by the cells of the scan port cone, yet its routing failed setup
at sign-off on one input and one output::

  fail setup/func/slow_1p08V_125C: -0.31923 ns (at least 0), bist_addr[0] to bist_addr_q[0]$_DFF_P_/D
  fail output_setup/func/slow_1p08V_125C: -0.023129 ns (at least 0), u_readout.corr_data[22]$_DFFE_PP_/Q to corr_data[22]

``bist_addr[0]`` sits at x = 770 um, under the corner of the lowest bank, whose outline blocks
Metal2 to Metal4 from y = 15 um. Its wire to the input buffer at (833, 40) um ran 2 mm round the
crowded strip below the bank (0.33 pF), and hold repair had made that buffer a delay cell. The
router's timer read +0.89 ns on the path, sign-off -0.32 ns (1.16 ns at the port against
0.31 ns). Starting the pins east of the bank and its keep-out removed the detour but moved
every pin under the column, and global routing then left 709 gcell edges short of tracks there
(16 before), so that floorplan was not routed.

Sign-off of run 4
-----------------

``make signoff LEVEL=prach_branch`` on the database of run 4::

  PASS  structure    7 of 7 items passed, 17 s
  PASS  electrical   37 of 37 items passed, 345 s
  FAIL  slack        72 of 78 items passed, 345 s
  PASS  routing      6 of 6 items passed, 368 s
  PASS  lvs          10 of 10 items passed, 416 s
  PASS  ir           2 of 2 items passed, 811 s
  PASS  drc          3 of 3 items passed, 884 s
  OPEN  mutants      1 of 2 items passed, 990 s
  SIGNOFF FAIL prach_branch (not signed off): 26 passed; failed: gatesim, slack; open: mutants

All 18 netlist simulations passed; gatesim failed only on a pending row written for run 3's
failures (an assertion in the top's SRAM wrapper from a random start), which no longer occur and
was removed. The six slack items are listed as pending. The project's own checks on the same
database::

  PASS hold_area: 1.550% of cell area
  SHIFT PASS: prach_branch, 16 chains, 454 shifts, longest chain 195
  XCHECK PASS

Open
----

- Setup at the pins under the lowest bank (above).
- Clock latency: 1.183 to 1.243 ns from the tree builder, 1.34 ns as sign-off's mean with
  derates, against the specification's 1.2 ns.
- The SRAM clock of lane 0 reaches its pins with a slew of 0.43 ns at slow (0.29 ns at fast) at
  the end of 1.6 mm of wire from its buffer beside the clock pin. No limit applies to it, but a
  repeater halfway would sharpen it and lower the lead's spread between the banks.

Not checked
-----------

The partition's own share of the IR limit (0.6% in the plan) is not a sign-off bar, since the
locked 1.6% can't be tightened in the partition's configuration; the project's flat IR script
checks the split.
