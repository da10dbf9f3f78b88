top-02: partition straps of strip-04, and a trial drop
======================================================

The partition moved its TopMetal1 supply straps to a pitch of 50.4 um (strip-04), so the stand-in outline
now carries them there (VDD from x = 20.32 um, VSS 25.2 um further), and the top ran again from the
floorplan on the same netlist as top-01 (``make top-place top-ir``).

========================= ============ ============
Figure                    top-01       top-02
========================= ============ ============
Cells                     13,023       12,784
Cell area (um2)           288,816      287,827
Utilization (plan)        54.1%        54.1%
WNS, func, slow (ns)      +1.054       +1.060
TNS (ns)                  0.000        0.000
Worst hold, ideal (ns)    -0.007       -0.035
========================= ============ ============

The grid is unchanged apart from the vias to the partitions. Every supply net is one connected grid
(``check_power_grid`` on VDD, VSS, VDD_RO and VSS_RO), and every region SRAM supply pin is on its net.

Trial drop
----------

``flow/corner_detector/ir_trial.tcl`` feeds each net at its block pins, as sign-off does: VDD and VSS at
both ends of the 37 TopMetal2 straps, the readout rail at its four pins on the north edge. There is no
timing view of the partition yet, so each partition is loaded with an assumed 60 mW, above the 50.3 mW of
strip-04's trial, and the readout macro with the 7.2 mW of the sign-off settings. The top's own cells and
SRAMs take their power from the slow Liberty at the default activity, 11 mW. The supply is 1.2 V.

========== ============ ============ ===================== ====================
Net        Power        Worst drop   Share of 1.2 V        Largest wire current
========== ============ ============ ===================== ====================
VDD        251 mW       1.86 mV      0.16%                 1.74 mA
VSS        251 mW       2.39 mV      0.20%                 1.76 mA
VDD_RO     7.2 mW       1.49 mV      0.12%                 3.00 mA
VSS_RO     7.2 mW       0.28 mV      0.02%                 3.00 mA
========== ============ ============ ===================== ====================

All four stay well under the top's share of 1.0%. The worst VSS drop is at a pointer register beside the
readout macro, (1,519, 1,917) um, in the rows that the TopMetal1 straps feed from the TopMetal2 straps
50 um below. The readout rail carries 3.0 mA on each side, 0.75 mA/um on its 4 um, against the limit of
16 mA/um; its drop matches the hand figure of ``doc/floorplan_top.rst`` with both sides feeding.

Not checked: the partitions' real power and their own drop (their share is the other 1.0%), the clock
tree's power, sign-off's workload, and current density on vias.
