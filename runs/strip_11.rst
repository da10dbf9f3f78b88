strip-11: partition rebuilt on the corrected wire values
========================================================

The flow's extraction and estimates read wires too fast. The platform's wire settings, which the flow loads
with its constraints, write 2 ohms per via into the database (the technology LEF has 20, and 4 and 2.2 ohms
on the top vias against 0.4 and 0.22), and OpenROAD's extraction takes cut resistance from the database. On
the top-13 layout the net resistances of the flow's SPEF were a median 3.37 times lower than those of
sign-off's. The flow also timed the slow and the fast corner on one nominal extraction, where sign-off
scales capacitance by 1.12 and 0.88 (its note: "max and min RC are its capacitance times 1.12 and 0.88").

Commit 1d81650 restores the kit's cut resistances after the platform's settings, scales wire capacitance by
corner in the estimates, and writes a SPEF copy for each corner from the nominal extraction. ``make
correlation`` times each routed level as it stands on the flow's extraction. On the same layouts:

================================= ============== ============== ==============
Setup / hold slack (ns)           Flow before    Flow after     Sign-off
================================= ============== ============== ==============
Partition, strip-10 layout        +1.274 / 0.088 +1.200 / 0.066 +1.285 / 0.081
Top, top-13 layout                +0.654 / 0.073 +0.066 / 0.059 +0.179 / 0.056
================================= ============== ============== ==============

Setup is at the slow corner and hold at the fast. The resistance ratio is now 1.004. The flow's nominal
capacitance stays 2.9% above sign-off's typical (median over 17,059 nets of top-13), so the flow now reads
setup slightly worse than sign-off does, by 0.085 ns on the partition and 0.113 ns on the top.

The partition was then rebuilt from its floorplan (``make strip-signoff-files``, 6 threads). Placement,
tree and routing repaired against the slower wires: 21,817 cells (strip-10: 21,691), 363,715 um2, 53.3%.

``signoff run -j 6 signoff/corner_strip.toml`` (commit 3f267de) took 23 minutes and ended in
``SIGNOFF PASS`` with 30 checks passed:

============================= ================ ================
Figure                        Flow             Sign-off
============================= ================ ================
Setup, func, slow (ns)        +1.115           +1.152
Hold, worst corner (ns)       +0.075 (fast)    +0.094
Power (mW)                    -                7.85
============================= ================ ================

The flow's last figure now lies 0.04 ns below sign-off's, on the safe side. This run was not recorded; the
record run follows with the hand-off views.
