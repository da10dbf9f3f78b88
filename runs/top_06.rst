top-06: clock tree of the top level
===================================

The top's clock tree follows the plan: ``clk`` enters at the south-east corner, a trunk of seven
``sg13g2_buf_16`` runs west along the south band to a root below the middle channel (x = 2,307.6 um),
and the root feeds seven heads: the north band (through an unbuffered climb of the middle channel, which
has no rows), the south band, the AXI clock gate, and one branch to each partition's clock pin. The tree
builder makes the leaves of each band and behind each of the 91 clock gates; each group is then delayed at
the root until its mean arrival meets that of the latest group. A partition counts with its pin's arrival
plus the insertion that its timing view gives (mean of min and max clock tree path, 1.27 ns slow, 0.57 ns
fast). The work is in ``flow/corner_detector/cts.tcl``, ``clock_tree.tcl`` and ``cts_repair.tcl``; the
report a corner is ``make top-clock``.

Gated trees
-----------

Cause. Built in one call, the trees behind the clock gates did not count in their parent's tree, so the
north band's registers spread from 1.91 to 2.92 ns (slow, placement estimates): gated registers came a
gate and a tree later than free ones. The AXI byte registers sit behind two gates and came 1 ns late.

Fix. The flow builds the gated trees first, deepest gate first (5 gated nets at depth 2, 86 at depth 1),
then the bands' trees, which then count the delay behind each gate. The north band's registers then lay
within 2.43 to 2.54 ns.

Balance at the root
-------------------

A second call of the tree builder on the root net balanced the groups only coarsely (partitions 2.85 to
2.92 ns, north band 3.07 to 3.32 ns, one south register at 4.19 ns) and made the whole tree 0.6 ns later.
The flow instead adds ``sg13g2_buf_2`` delays before each group's head, the count from the gap, and holds
its aim at the first round's latest group:

============ =============== ===============
Group        Round 1 (ns)    Round 2 (ns)
============ =============== ===============
north band   -0.234          -0.019
south band   -1.039          +0.004
AXI gate     -0.624          -0.021
u_strip0     -0.128          -0.015
u_strip1     -0.391          +0.005
u_strip2     -0.265          -0.052
u_strip3     0 (aim 2.779)   -0.044
============ =============== ===============

The south band takes 11 delay buffers, since the north band's registers sit behind the climb and a deep
tree. Without ``set_max_fanout 8`` the north tree's first net took 10 loads; with it every clock net keeps
to the kit's limit of 8.

Result
------

After repair at slow and fast (``4_2_cts``): WNS +0.881 ns at slow, hold +0.053 ns at fast, 14,076 cells.
The clock report on that stage, placement estimates::

  clk: 3120 registers, insertion mean 2.764 ns, from -0.071 to +0.046, skew 0.117
  u_strip0/clk: arrival 1.485, slew 0.039, insertion 1.273, registers at -0.006 of the mean
  u_strip2/clk: arrival 1.455, slew 0.039, insertion 1.273, registers at -0.036 of the mean
  u_readout/clk: arrival 2.705, at -0.059 of the mean
  (fast) clk: 3120 registers, insertion mean 1.328 ns, from -0.109 to +0.071, skew 0.180

The balance is made at the slow corner. At the fast one the partitions' registers come 0.06 to 0.09 ns
before the top's, since the partition's own tree shrinks less between the corners than the top's delays.

Not checked here: the climb on routed wires (the tree builder reports a 342 ps edge at its end on
estimates), and hold in scan shift, which ``runs/top_09.rst`` takes up.
