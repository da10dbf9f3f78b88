strip-10: partition sign-off after the flow clean-up
====================================================

The ECO's net tracking moved into ``flow/lib/setup.tcl``, and the GDS merge now writes no time stamps
(commit 22c00c3). Rebuilt from its floorplan with 4 threads, the partition gave the same DEF, LEF and Liberty
views as strip-07, and a GDS that KLayout's layout comparison finds equal; only the file's time stamps
changed. ``signoff run -j 8 --record signoff/corner_strip.toml`` took 24 minutes and ended in
``SIGNOFF PASS`` with the figures of strip-09 (``runs/strip_10_signoff.txt``). This run is the one that the
top's ``levels`` and ``lvs`` checks read.
