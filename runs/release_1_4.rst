Release 1.4, run release-8
==========================

Release 1.4, corners-only output made in metal on release 1.3's top, is commit 715583a, judged by run
release-8 together with releases 1.0 to 1.3.

Run release-8
-------------

A clean clone of commit 715583a, with an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--release`` (4 layout
threads, 8 sign-off cores) in 93 minutes, beside a CI run for its first quarter hour and, for its last 40 minutes, the kit's
extra DRC rules on the release 1.4 top, and then ``make handoff`` for releases 1.0, 1.1, 1.2, 1.3 and 1.4, under a minute
each, on 15 cores. It rebuilt all seven layouts from committed files, each byte for byte the same as the
working build's (SHA-256 of ``final.def``: partition d8c2285c, release 1.0 top 01a0385a, release 1.1 top
3f48c291, release 1.2 top e39f72ac, release 1.3 partition 608423be, release 1.3 top f232db7d, release 1.4 top
ce551225; GDS of the release 1.0 top dbf6e148, of the release 1.1 top ea8b5056, of the release 1.2 top
773e4b8c, of the release 1.3 partition f38f628a, of the release 1.3 top 06ca030f and of the release 1.4 top
301619fd). ``runs/release_8_signoff.txt`` keeps the summary lines.

====================================== ==================================================================
Step                                   Result
====================================== ==================================================================
Partition, ``corner_strip.toml``       ``SIGNOFF PASS``, 31 checks, release bars
Release 1.0 top, ``corner_detector``   ``SIGNOFF PASS``, 32 checks, release bars
Release 1.1 top,                       ``SIGNOFF PASS``, 33 checks, release bars; [frozen] and the goals
``corner_detector_eco``                pass
Release 1.2 partition and top,         ``SIGNOFF PASS``, 31 and 32 checks, release bars
``corner_strip_125``,
``corner_detector_125``
Release 1.3 partition and top,         ``SIGNOFF PASS``, 31 and 32 checks, release bars
``corner_strip_1_3``,
``corner_detector_1_3``
Release 1.4 top,                       ``SIGNOFF PASS``, 33 checks, release bars: [frozen] and the goals
``corner_detector_1_4``                pass (0 cells added, removed, moved or resized, 83 nets
                                       rerouted), setup +0.341 ns, hold +0.040 ns
Flat timing, checks and spare checks   pass for every release; release 1.4: setup +0.340 ns, hold +0.020
                                       ns, all 20 chains flushed, reset run and readout rail pass, 42
                                       used spares in use and the rest tied and open
``make r14-eco-check``                 the release 1.4 netlist takes the patched design's values, and
                                       release 1.3's fails at the 11 changed inputs
Hand-offs                              release 1.0: 16 of 16, release 1.1: 17 of 17, release 1.2: 17 of
                                       17, release 1.3: 18 of 18, release 1.4: 18 of 18 read-back
                                       checks pass, with the views equal to the committed ones; release
                                       1.4's mask list equals ``views/1.4/mask_list.txt`` (only Metal2
                                       to Metal5 and Via1 to Via4 differ) and its partition GDS is
                                       release 1.3's byte for byte
====================================== ==================================================================

Every figure of the eight sign-off runs equals that of the working runs strip-12, top-17, eco-10,
g125-strip, g125-03, r13-strip-02, r13-top-16 and r14-01 (the record check passed at each level). CI
(``.ci/run``) passed 30 of 30 steps on the same commit from a clean clone with an empty HOME, in 15 minutes.

The kit's extra DRC rules are not part of the run. Outside it they found no error on the release 1.4 top's GDS,
the one that release-8 rebuilt (``runs/release_1_4_drc_extra.rst``).
