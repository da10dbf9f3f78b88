top-13: final whole sign-off of the top level
=============================================

The layout is top-11's, rebuilt from the floorplan after the flow clean-up of commit 22c00c3 to the same
DEF at every stage, with a GDS written without time stamps. The partitions count by run strip-10.
``signoff run -j 8 --record signoff/corner_detector.toml`` took 19 minutes and ended in ``SIGNOFF OPEN``
with 29 checks passed, every figure equal to top-12's (``runs/top_13_signoff.txt``). The open item is
placement's ``legal``, the crash of OpenROAD's check_placement on the top's rows (``signoff/pending``).

``make flat-timing`` on this run and strip-10 gave the figures of ``runs/top_11_flat_timing.txt`` again
(setup +0.179 ns, hold +0.043 ns, through the partitions' pins +1.90 and +0.18 ns), and ``make checks``
passed: 24 chains flushed, ``event_ready`` 515 cycles after reset, readout rail at 0.048 of its limit.

The four surviving mutants are those of top-12. Mutant 25 is shown equivalent by ``make formal``;
mutants 14, 95 and 105 rest on reasoning (``README.rst``, Known weaknesses).
