Run release-9, not ended
========================

Release-9 is the release run of commit 12cde10, the first with release 1.4.1 and with the release 1.1 ECO and
the release 1.4 metal change out of ``make signoff``. A clean clone with an empty HOME ran ``make signoff
SIGNOFF_FLAGS=--release`` (4 layout threads, 8 sign-off cores), to be followed by ``make handoff`` for releases
1.0, 1.2, 1.3 and 1.4.1, on 15 cores beside a CI run for its first 15 minutes and the kit's extra DRC rules on
the release 1.4.1 top throughout. It had not ended when release 1.4.1 was committed, so it judges no release
yet. Up to then, in 97 minutes:

====================================== ==================================================================
Step                                   Result
====================================== ==================================================================
Partition, ``corner_strip.toml``       ``SIGNOFF PASS``, 30 checks, release bars; final DEF d8c2285c, as
                                       in release-8
Release 1.0 top, ``corner_detector``   ``SIGNOFF PASS``, 31 checks, release bars; final DEF 01a0385a and
                                       GDS dbf6e148, as in release-8; flat timing (setup +0.684 ns, hold
                                       +0.058 ns) and ``make checks`` pass
Release 1.2 partition and top,         ``SIGNOFF PASS``, 30 and 31 checks, release bars; final DEF
``corner_strip_125``,                  e39f72ac and GDS 773e4b8c, as in release-8; flat timing (setup
``corner_detector_125``                +0.307 ns, hold +0.046 ns), ``make grade-checks`` and 17 of 17
                                       hand-off read-back checks pass
Release 1.3 partition,                 ``SIGNOFF PASS``, 30 checks, release bars; final DEF 608423be and
``corner_strip_1_3``                   GDS f38f628a, as in release-8
Release 1.3 top                        final DEF f232db7d and GDS 06ca030f, as in release-8; sign-off
                                       running
Both release 1.4.1 levels, hand-offs   not reached
1.0, 1.3 and 1.4.1
====================================== ==================================================================

The check counts are one lower than release-8's because the lock comparison found nothing to compare where
that clone stood and counts as not applicable, as the summary lines say.
