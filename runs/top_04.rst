top-04: order merge in the south band, and a partition abstract from its placement
===================================================================================

Two trials on the floorplan of top-03, judged at placement; neither changed the flow.

Order merge held south
----------------------

Cause. Left free, the placer puts the order FIFO of ``result_merge`` (``order_queue``, 128 bits, with its
write and read pointers, count and head) into the north band, and only the result registers (``held``,
228 bits), the hold flags and the sequence count into the south band, where the plan lists the order merge.

Trial. A region over the south band took all 392 registers named ``u_merge.*``. Their logic, which has no
hierarchy names after flat synthesis, stayed with dispatch, which writes the FIFO and tests its room in
the same cycle, so the merge's own paths crossed the partition row twice:

========================= ============ ==============
Figure                    top-03       merge held
========================= ============ ==============
WNS, func, slow (ns)      +1.060       -1.671
TNS (ns)                  0.000        -30.168
Cells                     12,784       15,575
Utilization (plan)        54.1%        55.7%
Slew violations           0            2 (3.92 ns)
========================= ============ ==============

The worst path ran from ``u_merge.hold_valid[3]`` to ``u_merge.sequence_number[4]`` through three wires of
0.3 pF. The region was taken out again: with the FIFO beside dispatch, only the FIFO's head and the pop
cross the row, which is the order information that the plan lets the channels carry.

Partition abstract from its placement
-------------------------------------

The partition's own abstract does not exist yet. To see that the flow takes one, an abstract was written
from ``build/corner_strip/placed.odb`` by the layout tool's abstract writer into ``build/flow_top/trial/``
(not the partition's deliverable) and given to the whole top flow in place of the stand-in:

========================= ============ ==================
Figure                    Stand-in     Placed abstract
========================= ============ ==================
Outline (um)              1,111.20 x   1,111.20 x
                          1,663.20     1,663.20
Pins                      183 + 2      183 + 2
WNS, func, slow (ns)      +1.060       +0.733
Utilization (plan)        54.1%        54.3%
Trial drop VDD / VSS      0.51 / 0.47% 0.51 / 0.54%
========================= ============ ==================

The abstract blocks Metal1 to TopMetal1 over the whole partition and gives its TopMetal1 straps as pins;
the grid joined every one of them from TopMetal2 without a warning. The worst path moved from a region
SRAM read to a message register of dispatch, ``u_dispatch.g_strip[0].held[27]`` (+0.733 ns); placement
differs between the two runs, and the cause was not looked into further.

Not checked: the partition's timing views, which still do not exist.
