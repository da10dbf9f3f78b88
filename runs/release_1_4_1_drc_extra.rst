r141-top-13: the kit's extra DRC rules on the release 1.4.1 top's GDS
=====================================================================

The release 1.4.1 sign-off runs the kit's main DRC deck without its extra rules
(``signoff/corner_detector_1_4_1.toml``), as releases 1.3 and 1.4 do. The extra rules were run outside
sign-off on the whole top GDS of r141-top-13 (SHA-256 ``1976841f...``, as ``make r141-gds`` builds it), copied
to a scratch folder first. The deck is the kit's ``sg13g2_maximal.drc`` as installed, run in KLayout's deep
mode with 4 threads, as for releases 1.3 and 1.4 (``runs/release_1_4_drc_extra.rst``)::

  klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
    -rd input=corner_detector_1_4_1.gds -rd topcell=corner_detector -rd run_mode=deep -rd threads=4 \
    -rd report=maximal.lyrdb -rd log=maximal.log

It ran for 8,597 s (3.4 GB), beside release runs release-9 and release-10, and ended with no error in any
of its 292 rules; its report holds no item. The last lines of its output::

  Rule LBE.f: 0 error(s)
  Number of DRC errors for maximum rule set: 0
  KLayout DRC run for maximum ruleSet completed in 8596.56 seconds

A first run on the same copy was stopped by a SIGTERM from outside it after 138 minutes, with 287 of the
deck's rule lines reporting no error and no verdict (``runs/release_9.rst``). This run is not part of ``make
signoff`` and is not repeated by it.
