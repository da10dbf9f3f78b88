Run release-10, stopped
=======================

Release-10 is the release run of commit c8cfb71, which mends the scan chain comparison that release-9 found
failing (``runs/release_9.rst``). A clean clone with an empty HOME, beside the project's locked limits, ran
``make signoff SIGNOFF_FLAGS=--release`` (4 layout threads, 8 sign-off cores), to be followed by ``make handoff``
for releases 1.0, 1.2, 1.3 and 1.4.1. It started at 18:51 UTC and stopped at 21:21 UTC, 150 minutes in, when the
machine it ran on was restarted, in the release 1.4.1 top's sign-off. It therefore judges no release as a
whole; release-11 runs the same steps again on a later commit with the same design files
(``runs/release_1_4_1.rst``). By then:

====================================== ==================================================================
Step                                   Result
====================================== ==================================================================
Partition, ``corner_strip.toml``       ``SIGNOFF PASS``, 31 checks, release bars; final DEF d8c2285c, as
                                       in release-8
Release 1.0 top, ``corner_detector``   ``SIGNOFF PASS``, 32 checks, release bars; final DEF 01a0385a and
                                       GDS dbf6e148, as in release-8; flat timing (setup +0.684 ns, hold
                                       +0.058 ns) and ``make checks`` pass
Release 1.2 partition and top,         ``SIGNOFF PASS``, 31 and 32 checks, release bars; final DEF
``corner_strip_125``,                  e39f72ac and GDS 773e4b8c, as in release-8; flat timing (setup
``corner_detector_125``                +0.307 ns, hold +0.046 ns), ``make grade-checks`` and 17 of 17
                                       hand-off read-back checks pass
Release 1.3 partition and top,         ``SIGNOFF PASS``, 31 and 32 checks, release bars; final DEFs
``corner_strip_1_3``,                  608423be and f232db7d, GDS f38f628a and 06ca030f, as in release-8;
``corner_detector_1_3``                flat timing (setup +0.340 ns, hold +0.052 ns), ``make r13-checks``
                                       and ``make r13-spare-check`` pass, and 18 of 18 hand-off read-back
                                       checks, the scan chain comparison with release 1.2 among them
Release 1.4.1 partition,               ``SIGNOFF PASS``, 31 checks, release bars (setup +0.496 ns, hold
``corner_strip_1_4_1``                 +0.112 ns); final DEF 7ce68b40 and GDS 106a975c, as r141-strip-02
Release 1.4.1 top,                     final DEF da055015 and GDS 1976841f, as r141-top-13; its parasitics
``corner_detector_1_4_1``              and its hand-off views were written, and sign-off had passed
                                       ``rebuilt``, ``lock``, ``size``, ``design``, ``structure`` and
                                       ``placement`` when the run stopped; no verdict
Release 1.4.1 checks, hand-offs 1.0,   not reached
1.2, 1.3 and 1.4.1 in their own runs
====================================== ==================================================================

The check counts are release-8's, as this clone stood beside the locked limits. Each figure above is the one
this run printed; the final DEF and GDS digests are SHA-256 prefixes of the files it built.
