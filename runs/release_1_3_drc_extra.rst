r13-top-16: the kit's extra DRC rules on the release 1.3 top's GDS
==================================================================

The release 1.3 sign-off runs the kit's main DRC deck without its extra rules
(``signoff/corner_detector_1_3.toml``), as the earlier tops' do. The extra rules were run once outside
sign-off, on the whole top GDS of r13-top-16 (SHA-256 ``06ca030f...``, as ``make r13-gds`` rebuilds it at
commit 570a770). The GDS holds the partitions and the kit's SRAM cells as drawn. The deck is the kit's
``sg13g2_maximal.drc`` as installed, run in KLayout's deep mode with 4 threads, as for g125-03
(``runs/grade_125_drc_extra.rst``)::

  klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
    -rd input=build/corner_detector_1_3/final.gds -rd topcell=corner_detector -rd run_mode=deep -rd threads=4 \
    -rd report=maximal.lyrdb -rd log=maximal.log

It ran for 4,396 s (3.2 GB) and ended with no error in any of its 292 rules. The last lines of its output::

  Rule LBE.e.Passiv: 0 error(s)
  Rule LBE.f: 0 error(s)
  Number of DRC errors for maximum rule set: 0
  KLayout DRC run for maximum ruleSet completed in 4392.14 seconds

This run is not part of ``make signoff`` and is not repeated by it. A layout change needs it run again.
