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

Sign-off ran twice on this layout. The first run failed the bench and all that needs it, because the top's
bench did not compile then (``corner_tests`` named before its declaration), and record. The second run,
with ``--record`` once the bench built (``runs/strip_07_signoff.txt``, 24 min on 4 threads), passed 26
checks, drc, lvs, routing, antenna, grid, power, ir, equiv, rtl, slack, clocks, electrical and sdc among
them, and wrote the partition's figures to ``runs/signoff.csv``:

========================= ========= ========= =========
Sign-off                  slow      typical   fast
========================= ========= ========= =========
Setup slack, func (ns)    +1.285    +3.219    +4.050
Hold slack, func (ns)     +0.342    +0.166    +0.081
Hold slack, shift (ns)    +0.342    +0.166    +0.081
========================= ========= ========= =========

Clock skew 0.195 ns, port skew 0.104 ns, clock slew 60 ps. Sign-off's workload draws 7.9 mW, a seventh of
the trial's, and drops 0.028%. Scaled to that power, the straps of strip-06 would also have passed (about
0.13%), so the denser straps are margin for traffic busier than the bench's.

The verdict is FAIL on two checks that the layout does not decide:

- gatesim: every run fails from the all-ones start, and two also from one random start, on the synthesised
  netlist as on the final one, because ``s_axi_bvalid`` or ``s_axi_arready`` of the top is 1 at the bench's
  first check after reset.
- mutants: the bench caught 25 of 30 mutants, 83.3% against 85%; the survivors lie in the merge masks of
  ``u_window``, the write slots of ``u_surface`` and one operand bit of ``u_score``.

The ECO stage was also tried on strip-06's routed database with sign-off's parasitics and a hold margin
raised to 0.08 ns, to prove its path: it added 591 hold buffers, routed 1,166 nets again with no marker or
antenna left, and took 21 s. That trial was not kept.
