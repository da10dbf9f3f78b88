strip-04: supply straps at 50.4 um
==================================

Cause. A trial drop analysis of strip-03's placement, at 43 mW with inputs toggling at 0.1 and no clock
tree, gave 0.57% on VDD and 0.77% on VSS, against the partition's limit of 1.0%. The worst VSS drop was at
flip-flops of ``u_tensor`` in the south band, about 35 um from the nearest VSS strap, where the rail current
meets one via stack at each crossing of a rail and a strap.

Fix. The TopMetal1 straps went from a pitch of 75.6 um to 50.4 um for each net, VDD and VSS 25.2 um apart,
which adds a third more via stacks along every rail. Floorplan and placement ran again on the same netlist.

========================= ============ ============
Figure                    strip-03     strip-04
========================= ============ ============
Strap pitch, each net     75.6 um      50.4 um
Power in the trial        43.4 mW      50.3 mW
Worst drop, VDD           0.57%        0.54%
Worst drop, VSS           0.77%        0.68%
VSS drop per mW           0.0177%      0.0135%
Trial route, edges over   3            60
the adjusted capacity
WNS, func, slow (ns)      +1.017       +1.093
========================= ============ ============

The drop per mW fell by a quarter. The trial's power rose with the new placement (its figure counts the
placed buffers and the estimated wires), so the table gives both. The 60 gcell edges of the trial route
were over the adjusted capacity only, all with free tracks. All checks passed, the equivalence check
proved the placed netlist, and ``make ci-place`` took 14 s from the floorplan on.

Not checked: the drop with the clock tree and with sign-off's workload, which sets the real power; the
analysis fed the grid as the layout tool's drop analysis does, not at the top's TopMetal2 straps.
