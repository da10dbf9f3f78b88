strip-05: first routed partition and first whole sign-off
=========================================================

The partition went from its placement to a routed GDS and its hand-off views for the first time, through
the new stages ``cts``, ``global_route``, ``route`` and ``eco`` (``make strip-signoff-files``, 1.5 min on 4
threads from synthesis on). The RTL was that of the working tree at the time, 17,908 cells and 2,965
registers after synthesis.

The tree has 646 buffers and no net over the fanout limit of 8. After it, the registers lay within 61 ps of
their mean arrival at the slow corner, and the banks' clock pins 64 to 111 ps early. Global route
left 6 gcell edges over the adjusted capacity and none over the real one. Detailed route ended with no
marker, and the router's own antenna cure put jumpers on 54 nets, which left none to repair.

========================= ========== ========== ========== ==========
Figure                    Placed     Tree       Global     Routed
========================= ========== ========== ========== ==========
WNS slow (ns)             +1.125     +1.195     +1.251     +1.232
WNS fast (ns)             -          +3.792     +3.958     +3.936
Hold slow (ns)            -0.142     +0.221     +0.198     +0.245
Hold fast (ns)            -          +0.100     +0.098     +0.094
Cells                     20,517     21,364     21,700     21,700
Cell area (um2)           346,285    359,721    362,107    362,107
Utilization (plan)        52.3%      53.1%      53.2%      53.2%
========================= ========== ========== ========== ==========

The placed column is timed at the slow corner with ideal clocks; the others at both corners with the tree.
No miss was left, so the ECO stage changed nothing.

Sign-off (``runs/strip_05_signoff.txt``) passed every layout, deck and timing check: drc, lvs, routing,
antenna, grid, macros, placement, slack, clocks, electrical, sdc, constrained and exceptions. Its setup
slack was 1.298 ns at the slow corner and its hold slack 0.097 ns at the fast one in func. It failed on:

- bench, coverage, mutants, gatesim, power and ir: the bench does not build, because the configuration has
  no ``[[macro]]`` for the top's ``RM_IHPSG13_2P_512x32_c2_bm_bist``. Power and drop were therefore not
  measured.
- equiv and rtl: every register's next state and the four ``scan_out`` ports differ, because the scan
  swap after the floorplan is not declared under ``[[inserted]]``.
- record: ``runs/signoff.csv`` has no row for the partition.

The narrowest item was hold in shift at the fast corner, 0.011 ns, from ``cfg_threshold[2]`` into
``u_score.job_threshold[2]``: the shift mode gives inputs an early budget of 0 ns where func gives 0.2 ns,
and the flow repaired hold in func only. strip-06 mends that.
