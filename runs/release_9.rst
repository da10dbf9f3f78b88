Run release-9, stopped
======================

Release-9 is the release run of commit 12cde10, the first with release 1.4.1 and with the release 1.1 ECO and
the release 1.4 metal change out of ``make signoff``. A clean clone with an empty HOME ran ``make signoff
SIGNOFF_FLAGS=--release`` (4 layout threads, 8 sign-off cores), to be followed by ``make handoff`` for releases
1.0, 1.2, 1.3 and 1.4.1, on 15 cores beside a CI run for its first 15 minutes and the kit's extra DRC rules on
the release 1.4.1 top throughout. It had not ended when release 1.4.1 was committed, so it judges no release
yet. It was ended after 129 minutes, in the release 1.4.1 partition's sign-off, for release-10 on the
commit that mends the hand-off fault it found (``runs/release_10.rst``). By then:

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
Release 1.3 top,                       final DEF f232db7d and GDS 06ca030f, as in release-8.
``corner_detector_1_3``                ``SIGNOFF FAIL``: 26 checks passed; the timer behind ``sdc``,
                                       ``exceptions``, ``clocks`` and ``constrained`` was stopped by a
                                       SIGTERM from outside the run 170 s in (exit -15, no output), in
                                       the minute that stopped the extra DRC run below, and ``record``
                                       then missed the four figures that timer gives. No verdict on
                                       timing checks from this run
Release 1.3 checks                     flat timing passes (setup +0.340 ns, hold +0.054 ns); ``make
                                       r13-checks`` (scan flush of 4 and 20 chains, reset-x, rail-em) and
                                       ``make r13-spare-check`` pass
Release 1.3 hand-off                   17 of 18 read-back checks pass. The scan chain comparison with
                                       release 1.2 failed: it read release 1.2's partition netlist from
                                       release 1.1's hand-off folder, which ``make signoff`` no longer
                                       builds. Mended in c8cfb71: it reads the netlist from release 1.2's
                                       own folder, built earlier in the same run
Release 1.4.1 partition,               final DEF 7ce68b40, as r141-strip-02; 28 sign-off checks had
``corner_strip_1_4_1``                 passed (DRC the last) when the run was ended, mutants and the
                                       summary not reached
Release 1.4.1 top, hand-offs 1.0,      not reached
1.4.1
====================================== ==================================================================

The check counts are one lower than release-8's because this clone stood where no lock lies beside it, so the
lock comparison counts as not applicable, as the summary lines say.

The kit's extra DRC rules on the release 1.4.1 top (GDS 1976841f, copied out of the build folder) ran beside
it for 138 minutes and were stopped by a SIGTERM at 18:18 UTC after 287 of the deck's rule lines had reported
no error, so they give no verdict; they were run again (``runs/release_1_4_1_drc_extra.rst``).
