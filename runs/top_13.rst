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

The kit's own deck was also run outside sign-off on the top's GDS of this layout (``run_drc.py`` with its
default tables and the extra rules, 6 parts, no density). Its 37 main tables gave markers in one table
only, ``offgrid``: 4,096 (the report's limit) ``metal1_pin_Offgrid`` markers, each on a pin shape or label
inside the kit's SRAM cells (``RM_IHPSG13_1P_BLDRV``, ``RSC_IHPSG13_WLDRVX8``, ``RSC_IHPSG13_CBUFX8``),
which sign-off takes as black boxes. No shape of the project's own layout was flagged. The extra rules,
started with the main tables, had run for 80 minutes on one core without ending when this record was
written.
