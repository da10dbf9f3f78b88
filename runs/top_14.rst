top-14: rows in the channels, and the corrected wire values
===========================================================

The top's floorplan cut every row within 30 um of a macro, so no row stood at any height of the partition
row, and OpenROAD's ``check_placement`` stopped on that DEF without a verdict (top-10, top-11). Commit
3f267de cuts the rows 4.8 um from the macros' sides instead. Each channel keeps 20.64 um of rows and each
gap beside an outer partition 24.96 um, 440 rows each. The core grid's TopMetal1 pairs now run at 95.12 um,
a twelfth of the partition step, so that one pair stands over the rows of every gap (2,261 stacked vias to
the rails in each), and soft blockages keep the placer's logic out of the gaps. The partition came from
strip-11, and the flow used the corrected wire values of commit 1d81650 (``runs/strip_11.rst``).

Two trials with the partition of strip-10 led there. With the TopMetal1 pairs at 47.56 um and no
blockages, global route overflowed by 5,662 tracks after its first iterations (top-13: 382). The pitch
cost 8% of Metal2 in via stacks, and the placer had filled the channels' northern rows with logic, whose
vertical wires then overflowed the channels (``Vertical`` congestion at x = 1,000 to 1,250 and 2,250 to
2,500 um, y = 1,500 to 1,800 um). At 95.12 um and with the soft blockages, overflow was 7.

======================================== ====================== =========================
Figure                                   top-13                 top-14
======================================== ====================== =========================
Rows in each channel / side gap          none / none            440 / 440
Placement, setup slow (ns)               -0.106                 -0.157
Global route before repair, setup / hold +0.700 / -0.107        +0.605 / -0.005
Global route after repair, setup slow    +0.750                 +0.828
Global route overflow (tracks)           13                     11
Cells at global route                    16,474                 16,968
Repair cells in the channels             none                   160 buffers, 66 inverters
Routed, flow's extraction, setup slow    +0.440                 +0.504
Sign-off's parasitics before the ECO     -0.041                 +0.557
Cells changed by the ECO on them         183 resized, 109 added none
Sign-off setup / hold (ns)               +0.179 / +0.056        +0.558 / +0.025
Wire length (mm)                         2,062                  2,183
Power (mW)                               48.73                  49.27
======================================== ====================== =========================

Figures before top-14's routing come from the flow's estimates, which commit 1d81650 made slower (kit via
resistance, capacitance 1.12 times nominal at the slow corner), so they compare the two runs only
roughly. Legalization put 16 flip-flops and a few gates into the channels as well.

The flow's routed figure and sign-off's now agree within 0.06 ns, and the ECO on sign-off's parasitics
found nothing to mend. The stage stays in the flow for what a later layout may leave.

``signoff run -j 8 signoff/corner_detector.toml`` (commit 3f267de, 19 minutes) ended in
``SIGNOFF FAIL``, with 29 checks passed:

- ``placement``: passed. OpenROAD's ``check_placement`` gives its verdict on this DEF, so the ``tool:`` row
  is taken off the pending list.
- ``electrical``: ``3 ports meet logic with no buffer or pad between: s_axi_awready, s_axi_rresp[1],
  s_axi_rvalid``. The flow buffered the logic side of a registered output that also feeds logic, and left
  the register on the port. In top-13 hold repair had put a delay cell before each of those ports. The
  port buffer now drives the port alone (commit after 3f267de, run top-15).
- ``rebuilt``: the hand-off views were not yet committed.
- ``record``: setup, cell area and wire length moved beyond the recorded figures of top-13, as expected.

DRC (main deck), LVS, antennas, drop (0.17%) and the rest passed.
