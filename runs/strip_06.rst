strip-06: hold repaired in shift, and a diode on the clock port
===============================================================

Cause. Sign-off of strip-05 met hold in shift by 0.011 ns only. The flow repaired hold against func,
where every input has an early budget of 0.2 ns, and shift lowers that to 0 ns, so each input path lost
0.2 ns of the 0.1 ns margin that the flow aims at. The clock port also had no diode, because the port
diodes were put on signal nets alone.

Fix. After the func repairs, the tree and global route stages read the shift constraints on top, repair hold
with the same margin and read func again, and the stage reports give the shift hold at each corner. This
replaces freeing ``scan_en`` in func, since shift times the scan paths itself. The port diodes now cover
``clk`` too (183 in all). The RTL had meanwhile changed: synthesis gave 18,084 cells and 2,988 registers.

========================= ============ ============
Figure                    strip-05     strip-06
========================= ============ ============
Synthesis cells           17,908       18,084
Hold buffers, all stages  182          107
Final cells               21,700       21,666
Final utilization         53.2%        53.2%
Flow WNS slow (ns)        +1.232       +1.223
Flow hold fast, func      +0.094       +0.050
Flow hold fast, shift     -            +0.050
Sign-off setup, slow      +1.298       +1.237
Sign-off hold fast, func  +0.097       +0.052
Sign-off hold fast, shift +0.011       +0.052
Sign-off clock skew       -            0.163 ns
========================= ============ ============

The flow's extraction and sign-off agree within 15 ps on setup and 2 ps on hold. Hold at the fast corner
fell after detailed route (0.100 ns on the global routes, 0.050 ns extracted), which the margin absorbed.
Global route left 120 gcell edges over the adjusted capacity, none over the real one, and detailed route
ended with no marker after jumpers on 33 nets.

``signoff --only slack,electrical,clocks,antenna,routing`` passed all five (4.6 min).
