top-15: port buffers and hard gap blockages
===========================================

Two faults of top-14 were mended before this run. Each registered output that also feeds logic now has a
buffer that drives the port alone (commit 1ee6eff); before, the buffer took the logic and the register stayed
on the port. The first rebuild with that change overflowed global route by 681 tracks: legalization had
moved 24 pointer-table registers and 10 gates into the rows of the first channel, under the soft blockage,
and their wires to the north band crowded the channel (vertical congestion at x = 1,000 to 1,250 um,
y = 1,300 to 1,800 um). The gap blockages are now hard until placement ends and soft from the clock tree
on (commit 711b4e9). The gaps are then empty at placement, and global route overflowed by 17 tracks, none of
them short.

========================================== ==================== ====================
Figure                                     Soft from the start  Hard, then soft
========================================== ==================== ====================
Placement, setup slow (ns)                 -0.717               +0.393
Cells in the first channel after placement 24 registers, 90     none
Global route overflow (tracks)             681                  17
Global route after repair, setup slow (ns) +0.808               +1.017
========================================== ==================== ====================

The routed top read +0.612 ns of setup and +0.003 ns of hold at the slow corner on the router's extraction,
and +0.628 and +0.017 ns on sign-off's parasitics in the flow's session. The ECO on those parasitics found
nothing to mend.

``signoff run -j 8 signoff/corner_detector.toml`` (commit 711b4e9) ended in ``SIGNOFF FAIL`` on hold::

  fail hold/func/slow_1p08V_125C: -0.014676 ns (at least 0), axi_phase to u_control.axi_enable$_DFF_P_/D;
  1 of 7122 endpoints miss, by 0.01468 ns in all

The flow loads both corners in one session, where the port budgets of the SDC take their reference arrival
up to 0.03 ns later than sign-off does with one corner loaded. The ECO on sign-off's parasitics therefore
mends hold now below a margin of 0.04 ns (commit 803a712). Everything else passed but ``record``, whose
figures were still those of top-13.

Rebuilt from the 6_final stage, the ECO delayed the ``axi_phase`` path and rerouted 685 nets with no router
violation: +0.670 ns and +0.053 ns at the flow's final report. That layout is run top-16.
