top-11: whole sign-off of the top level
=======================================

The layout is that of top-09, now rebuilt by make alone: the ECO on sign-off's parasitics, which top-09 ran by
hand, is a stage of its own (``7_eco``), fed by the sign-off command's parasitics check on ``6_final.def``.
From synthesis with 4 threads, every stage and the final DEF came out equal to top-09's, in the working
build and in a clean checkout. The partitions' RTL checks are armed at the first reset (run strip-08), and
DRC runs the kit's main deck alone.

``signoff run -j 8 --record signoff/corner_detector.toml`` took 18 minutes and ended in ``SIGNOFF OPEN``,
with 29 checks passed (``runs/top_11_signoff.txt``). Flat timing across both levels on the two runs'
netlists and parasitics gave the same figures as in top-09 (``runs/top_11_flat_timing.txt``).

============== ================ =================================================================
Check          top-10           top-11
============== ================ =================================================================
structure      fail             pass, with the 18 constant outputs and 22 unread inputs listed
gatesim        0 of 24          24 of 24
lvs, levels    error            pass, on the partition's passing run strip-08
drc            unjudged         pass, main deck, 0 markers, 16 minutes into the run
goals, record  error            pass, 16 figures written to ``runs/signoff.csv``
placement      error (legal)    error (legal), the same crash of OpenROAD's check_placement
other checks   pass             pass: setup +0.179 ns, hold +0.056 ns, drop 0.22%, 48.7 mW
============== ================ =================================================================

Placement
---------

OpenROAD's check_placement still stops on the top's DEF with signoff 1.6d::

  vector::_M_range_check: __n (which is 490) >= this->size() (which is 101)

The row stays in ``signoff/pending`` as a tool fault. The layout tool's check_placement passes at every
stage of the flow.

Own checks
----------

``make checks`` passed: every chain of both levels gives its pattern back after its length (20 at the top,
4 in the partition), the four-state reset run sees ``event_ready`` rise 515 cycles after the reset, and the
readout rail's worst item is at 0.048 of its TopMetal2 limit on this run's currents.

Clean checkout
--------------

A clean clone at commit bfaebf0 built both levels with ``make strip-signoff-files`` and ``make top-gds``
(4 threads, 19 minutes), then ran ``make signoff`` (46 minutes). Its partition DEF, views and GDS and its top
DEF equal the working build's. The partition passed (``SIGNOFF PASS``). The top gave the same figures as
top-11 and failed only on ``record``, because at that commit ``runs/signoff.csv`` had no top rows yet (they
were committed with this record), with placement open as above. Flat timing and ``make checks`` passed.

Not run: the kit's extra DRC rules on the top's GDS. Mutant survivors at the top (8 of 50) are listed in
the excerpt; they are within the bars but still need better tests.
