Release 1.2, run release-6
==========================

Release 1.2, the 125 MHz grade, is commit 0436d96, judged by run release-6 together with releases 1.0 and
1.1.

Run release-6
-------------

A clean clone of commit 0436d96, with an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--release`` (4 layout
threads, 8 sign-off cores) in 51 minutes and then ``make handoff`` in 25 seconds on 15 cores. It rebuilt the
partition, the release 1.0 top, the release 1.1 top and the release 1.2 top from committed files, and each
layout came out byte for byte the same as the working build's (SHA-256 of ``final.def``: partition d8c2285c,
release 1.0 top 01a0385a, release 1.1 top 3f48c291, release 1.2 top e39f72ac; GDS of the release 1.0 top
dbf6e148, of the release 1.1 top ea8b5056 and of the release 1.2 top 773e4b8c). ``runs/release_6_signoff.txt``
keeps the summary lines.

====================================== ==================================================================
Step                                   Result
====================================== ==================================================================
Partition, ``corner_strip.toml``       ``SIGNOFF PASS``, 31 checks, release bars
Release 1.0 top, ``corner_detector``   ``SIGNOFF PASS``, 32 checks, release bars
Flat timing, release 1.0               every mode and corner passes; setup +0.684 ns, hold +0.058 ns
``make checks``, release 1.0           scan flush, reset run and readout rail pass
Release 1.1 top,                       ``SIGNOFF PASS``, 33 checks, release bars; [frozen] and the goals
``corner_detector_eco``                pass (964 nets rerouted)
Flat timing, release 1.1               every mode and corner passes; setup +0.684 ns, hold +0.055 ns
``make eco-checks``, release 1.1       scan flush of all 20 chains, reset run and readout rail pass
``make handoff``, release 1.1          17 of 17 read-back checks pass
Release 1.2 partition,                 ``SIGNOFF PASS``, 31 checks, release bars, on the partition's
``corner_strip_125``                   layout at 8.0 ns: setup +0.457 ns, hold +0.094 ns, 70.98 Mevent/s
Release 1.2 top,                       ``SIGNOFF PASS``, 32 checks, release bars: setup +0.308 ns, hold
``corner_detector_125``                +0.048 ns, 70.98 Mevent/s, 27 cycles
Flat timing, release 1.2               every mode and corner passes; setup +0.307 ns, hold +0.046 ns
``make grade-checks``, release 1.2     scan flush of all 20 chains, reset run and readout rail pass
``make handoff HANDOFF_RELEASE=1.2``   17 of 17 read-back checks pass, the comparison with release 1.1's
                                       views among them (pins, shapes and outline unchanged)
``make handoff`` after the run         17 of 17 read-back checks pass (release 1.1)
====================================== ==================================================================

Every figure of the five sign-off runs equals that of the working runs strip-12, top-17, eco-10, g125-strip
and g125-03 (the record check passed at each level). The kit's extra DRC rules, outside sign-off, found no
error on the release 1.2 top's GDS (``runs/grade_125_drc_extra.rst``).
