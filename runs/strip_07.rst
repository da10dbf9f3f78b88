strip-07: supply straps every 25.2 um, whole sign-off
=====================================================

Cause. With the tree and the extracted wires of strip-06, a trial drop analysis of the routed partition
(slow corner, inputs toggling at 0.1, 58.3 mW with 26 mW in the banks) gave 0.99% on VDD and 0.91% on VSS,
against the partition's limit of 1.0%. The worst points were flip-flops of ``u_score`` and ``u_tensor`` in
the south band, midway between two via stacks of their net on the Metal1 rails::

  u_score.partial_sum\[11\]$_DFF_P_   VDD  Metal1  824.69  208.39  1.069271
  u_tensor.row_xy\[0\]\[7\]$_DFF_P_   VSS  Metal1  394.02   67.74  0.009862

Fix. The TopMetal1 straps of each net went from a pitch of 50.4 um to 25.2 um, VSS from x = 14.02 um and
VDD 12.6 um further, so every rail meets a via stack of its net twice as often. The rest of the flow ran
again on the same netlist (18,084 cells, 2,988 registers).

========================= ============ ============
Figure                    strip-06     strip-07
========================= ============ ============
Straps of each net        50.4 um      25.2 um
Trial power               58.3 mW      54.6 mW
Trial drop, VDD           0.99%        0.32%
Trial drop, VSS           0.91%        0.34%
Global route, edges over  120          29
the adjusted capacity
Clock buffers             633          680
Final cells               21,666       21,691
Final utilization         53.2%        53.3%
Flow WNS slow (ns)        +1.223       +1.274
Flow hold fast (ns)       +0.050       +0.088
========================= ============ ============

No gcell edge was over its real capacity, detailed routing ended with no marker, and the ECO stage found
nothing to mend. The final netlist is equivalent to the RTL with ``scan_en`` held at 0.

Sign-off (``runs/strip_07_signoff.txt``, 31 min on 4 threads) passed 22 checks, among them drc, lvs,
routing, antenna, grid, macros, placement, equiv, rtl, slack, clocks, electrical and sdc:

========================= ========= ========= =========
Sign-off                  slow      typical   fast
========================= ========= ========= =========
Setup slack, func (ns)    +1.285    +3.219    +4.050
Hold slack, func (ns)     +0.342    +0.166    +0.081
Hold slack, shift (ns)    +0.342    +0.166    +0.081
========================= ========= ========= =========

Clock skew 0.195 ns, port skew 0.104 ns, clock slew 60 ps. The verdict is FAIL on bench, coverage,
mutants, gatesim, power and ir, because the top's bench does not compile (``tb/corner_detector_tb.sv:295``
names ``corner_tests`` before its declaration), and on record, since ``runs/signoff.csv`` has no row for
the partition yet. Power and drop are therefore still measured only by the trial above, not by sign-off's
workload.

The ECO stage was also tried on strip-06's routed database with sign-off's parasitics and a hold margin
raised to 0.08 ns, to prove its path: it added 591 hold buffers, routed 1,166 nets again with no marker or
antenna left, and took 21 s. That trial was not kept.
