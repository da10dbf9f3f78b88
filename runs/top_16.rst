top-16: the rebuilt top passes every sign-off check
===================================================

``signoff run -j 8 signoff/corner_detector.toml`` (commit 803a712 with the hand-off views, 18 minutes) on
the layout of the sign-off ECO passed 31 checks and failed ``record`` alone, whose figures were those of
top-13 (setup 0.687 against 0.180, wire length 2,186 mm against 2,062 mm). Placement, electrical, slack,
DRC (main deck), LVS, drop and the ``rebuilt`` comparison of the hand-off views passed.

============================= ================ ================ ================
Figure                        top-13           top-14           top-16
============================= ================ ================ ================
Setup, func, slow (ns)        +0.179           +0.558           +0.687
Hold, worst corner (ns)       +0.056           +0.025           +0.080
Placed cells                  16,677           16,970           16,798
Wire length (mm)              2,062            2,183            2,186
Power (mW)                    48.73            49.27            48.59
============================= ================ ================ ================

``make flat-timing`` on this run and strip-11 passed at every corner and mode: setup +0.684 ns and hold
+0.058 ns at worst, and through the partitions' pins setup +2.14 ns and hold +0.23 ns. ``make handoff``
rebuilt both levels' views from these two runs, and each equalled its committed copy.
