r14-01: the kit's extra DRC rules on the release 1.4 top's GDS
==============================================================

The release 1.4 sign-off runs the kit's main DRC deck without its extra rules
(``signoff/corner_detector_1_4.toml``), as release 1.3's does. The extra rules were run once outside
sign-off, on the whole top GDS of r14-01 (SHA-256 ``301619fd...``, as ``make r14-gds`` and release run
release-8 rebuild it), copied to a scratch folder first. The deck is the kit's ``sg13g2_maximal.drc`` as
installed, run in KLayout's deep mode with 4 threads, as for release 1.3 (``runs/release_1_3_drc_extra.rst``)::

  klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
    -rd input=corner_detector_1_4.gds -rd topcell=corner_detector -rd run_mode=deep -rd threads=4 \
    -rd report=maximal.lyrdb -rd log=maximal.log

It ran for 4,327 s (3.4 GB) and ended with no error in any of its 292 rules; its report holds no item. The
last lines of its output::

  Rule LBE.f: 0 error(s)
  Number of DRC errors for maximum rule set: 0
  KLayout DRC run for maximum ruleSet completed in 4327.43 seconds

A first run, started on the GDS in the build folder, stopped without a verdict when that folder was rebuilt
under it, and its output was lost; the run above read its own copy. This run is not part of ``make
signoff`` and is not repeated by it.
