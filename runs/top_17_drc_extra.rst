top-17: the kit's extra DRC rules on the top's GDS
==================================================

The top's sign-off runs the kit's main DRC deck without its extra rules (``signoff/corner_detector.toml``),
because the extra rules had not ended on any of sign-off's tiles after 95 minutes (run top-10). They were run
once outside sign-off, on the whole top GDS of top-17, which release-2 rebuilt identically (SHA-256
``dbf6e148...``). The GDS holds the partitions and the kit's SRAM cells as drawn. The deck is the kit's
``sg13g2_maximal.drc`` as installed, run in KLayout's deep mode with 4 threads::

  klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
    -rd input=build/corner_detector/final.gds -rd topcell=corner_detector -rd run_mode=deep -rd threads=4 \
    -rd report=maximal.lyrdb -rd log=maximal.log

It ran from 16:45 to 19:15 (9,005 s, 3.2 GB) at commit 091e650 and ended with no error in any of its 292 rules.
The last lines of its output::

  Rule LBE.e.Passiv: 0 error(s)
  Rule LBE.f: 0 error(s)
  Number of DRC errors for maximum rule set: 0
  KLayout DRC run for maximum ruleSet completed in 9005.41 seconds

Together with the main deck, which passes in every top sign-off run with the SRAMs as black boxes, and the
main deck's run on the whole GDS in ``runs/top_13.rst``, which flagged only off-grid pin shapes inside the
kit's SRAM cells, the top's GDS has been judged by every rule of the kit's DRC. This run is not part of
``make signoff`` and is not repeated by it. A layout change needs it run again, which takes about
two and a half hours.
