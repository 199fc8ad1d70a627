Top clock tree
==============

The top's trees were built on the placed top with the partitions as macros. The partition's
views for these runs were written from its clock-tree database, so that they carry its insertion
delay (``max_clock_tree_path`` 1.36 to 1.41 ns at slow, by input slew); the partition's published
views still come from its placement and carry none. Every figure here is an estimate with
placement parasitics, in the function mode unless stated. Run 4 uses the views of the partition's
routed database.

The SRAM clock pins come off the tree while it is built. Each bank then gets one buffer at its
pin edge, fed from the net of the core tree that is nearest to it among those early enough for a
0.7 ns lead at slow.

Run 1: balanced by the tree builder
-----------------------------------

The tree was built from the clock ports, so that the five clock muxes are gates of the core tree
and the builder balances the branches behind them, the partitions' with the insertion delay from
their views::

  [INFO CTS-0901]  Latency 1146.8 - 2715.9 ps, skew 1569.1 ps, largest slew at a register 85.4 ps, wire 877028 um
  top registers: mean clock arrival 2.533 ns
  u_branch0: clock pin at 1.204 ns, view insertion 1.382 ns, registers at 2.586 ns (+0.053 ns from the top's)
  u_branch3: clock pin at 1.240 ns, view insertion 1.382 ns, registers at 2.623 ns (+0.090 ns from the top's)
  g_hypothesis\[0\].u_accumulator.u_bank.u_macro: clock at 1.723 ns, registers at 2.533 ns, lead 0.810 ns

The builder's own skew is 302 ps with 84 ps kept for routing. The spread of 1.57 ns in the
CTS-0901 line includes the clock gates, which the tree reaches early. The partitions' registers
end 0.05 to 0.10 ns after the top's, and the SRAMs lead by 0.77 to 0.84 ns.

Run 2: without the insertion delay
----------------------------------

With ``-no_insertion_delay`` the builder ignored the time behind the clock gates as well, and the
core registers spread over 2.5 ns::

  [INFO CTS-0901]  Latency 601.1 - 3140.5 ps, skew 2539.4 ps, largest slew at a register 112.0 ps, wire 967577 um

Setup fell to -0.662 ns and hold to -0.078 ns after repair. Run 1's build was kept.

Run 3: test-mode balance of the APB tree
----------------------------------------

In the test modes the APB registers shift on ``shift_clk_top`` with the core's, but their tree is
about 1.5 ns shorter (0.91 to 1.06 ns), so chains between the two and the crossings in capture
mode miss hold by up to 0.6 ns. Delay cells at the APB root brought its mean to 2.64 ns, and hold
was then repaired in the shift mode on every end. Both hurt the function mode: the shift-mode
repair put delay into the core's own paths through the registers' D pins (setup -1.111 ns at
``u_config_shadow.cfg_windows[1]``), and the APB inputs' reference register did not follow the
delayed tree (hold -1.441 ns at ``u_apb_registers.threshold[28]``). The APB tree is left as built,
and the shift-mode repair now touches only the scan data pins.

==========================  ===========  ===========  ===========
figure                      run 1        run 2        run 3
==========================  ===========  ===========  ===========
core register latency (ns)  1.15 - 2.72  0.60 - 3.14  1.15 - 2.72
clock wire, core (mm)       877          968          877
worst setup, slow (ns)      +0.042       -0.662       -1.111
TNS (ns)                    0.00         -7.68        -70.03
worst hold, fast (ns)       +0.100       -0.078       -1.436
cells                       55,276       55,822       55,142
cell area (um2)             1,210,869    1,224,733    (not kept)
row utilization             75.1%        (not kept)   (not kept)
==========================  ===========  ===========  ===========

Run 4: the partition's routed views
-----------------------------------

With the views from the partition's routed database (insertion 0.96 to 0.99 ns at slow) the
builder again balanced the partitions, now by slowing their branches::

  [INFO CTS-0901]  Latency 1683.9 - 2836.7 ps, skew 1152.8 ps, largest slew at a register 100.0 ps, wire 825134 um
  top registers: mean clock arrival 2.815 ns after 2 delay cells
  u_branch0: clock pin at 1.768 ns, view insertion 0.965 ns, registers at 2.733 ns (-0.082 ns from the top's)
  u_branch3: clock pin at 1.921 ns, view insertion 0.962 ns, registers at 2.883 ns (+0.068 ns from the top's)

The two delay cells are the trim at the core root, which the flow adds while the top's registers
are more than 0.05 ns earlier than the partitions' mean. The SRAM clocks lead by 0.57 to 0.80 ns.
Hold was repaired in the function mode (margin 0.1 ns) and then on the scan data pins in the
shift mode. Setup after the tree is +0.013 ns, hold +0.100 ns, with 53,794 cells (1,189,795 um2,
73.8% of the rows).

Open: shift-mode hold on the branch links (the group clocks of the partitions have no register
at the top, so the ports are timed against an ideal clock and miss by up to 1.03 ns), the tap's
start bit into its synchronizer in the test modes (-1.65 ns), and the APB-to-core crossings in
capture mode. These are matters of the constraints.
