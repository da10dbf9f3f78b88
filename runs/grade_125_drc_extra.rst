g125-03: the kit's extra DRC rules on the release 1.2 top's GDS
===============================================================

The release 1.2 sign-off runs the kit's main DRC deck without its extra rules
(``signoff/corner_detector_125.toml``), as the release 1.0 and 1.1 tops' do. The extra rules were run once
outside sign-off, on the whole top GDS of g125-03 (SHA-256 ``773e4b8c...``), which release-6 rebuilt
identically. The GDS holds the partitions and the kit's SRAM cells as drawn. The deck is the kit's
``sg13g2_maximal.drc`` as installed, run in KLayout's deep mode with 4 threads, as for eco-10
(``runs/eco_10_drc_extra.rst``)::

  klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
    -rd input=build/corner_detector_125/final.gds -rd topcell=corner_detector -rd run_mode=deep -rd threads=4 \
    -rd report=maximal.lyrdb -rd log=maximal.log

It ran from 07:34 to 08:34 (3,594 s, 3.2 GB) on the layout of commit 063dbf3 and ended with no error in any
of its 292 rules. The last lines of its output::

  Rule LBE.e.Passiv: 0 error(s)
  Rule LBE.f: 0 error(s)
  Number of DRC errors for maximum rule set: 0
  KLayout DRC run for maximum ruleSet completed in 3593.64 seconds

This run is not part of ``make signoff`` and is not repeated by it. A layout change needs it run again.
