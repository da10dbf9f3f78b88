top-03: supply pins at the strap ends
=====================================

Cause. The grid generator made each whole TopMetal2 strap a block pin of VDD or VSS, from one die edge to
the other. A drop analysis fed at the block pins, as sign-off's is, then fed every strap along its length,
and top-02's trial drop of 0.16% on VDD was too good by that much.

Fix. The grid is now built without pins, and the flow makes a pin of 10 x 10 um at each end of each
TopMetal2 strap, 74 for VDD and 74 for VSS, so that the core supply enters at the west and east die edges
only. Placement is unchanged (the grid's pins do not move cells).

Trial drop, with the loads of top-02 (each partition at an assumed 60 mW, the readout macro at 7.2 mW, the
top's cells and SRAMs at 11 mW from the slow Liberty), at 1.2 V:

========== ================ ================ ======================
Net        top-02           top-03           Largest wire current
========== ================ ================ ======================
VDD        1.86 mV, 0.16%   6.09 mV, 0.51%   2.94 mA
VSS        2.39 mV, 0.20%   5.61 mV, 0.47%   3.05 mA
VDD_RO     1.49 mV, 0.12%   1.49 mV, 0.12%   3.00 mA
VSS_RO     0.28 mV, 0.02%   0.28 mV, 0.02%   3.00 mA
========== ================ ================ ======================

The worst VDD drop is at a clock gate of the pointer table, (2,138, 1,875) um, in the middle of the die and
above the highest TopMetal2 strap, the point farthest from both edges. ``doc/floorplan_top.rst`` puts the
TopMetal2 level alone at 12 mV for 530 mA; at the trial's 209 mA that is 4.7 mV, and the rest is the
TopMetal1 straps and the rails. The top keeps about half of its 1.0% share in hand at 60 mW a partition.

The early sign-off on the new DEF gave the same result as top-01's: SIGNOFF PARTIAL with lock, exceptions,
constrained and sdc passed.

Not checked: the partitions' real power, the clock tree, sign-off's workload, and current on vias.
