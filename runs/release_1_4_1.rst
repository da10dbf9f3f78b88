Release 1.4.1, run release-11
=============================

Release 1.4.1, release 1.4 with four RTL faults mended and both levels laid out again, is commit 4895d38, judged by
run release-11 together with releases 1.0, 1.2 and 1.3. Its design files are those of commit c8cfb71; the later
commits add documents, run records and the rate target ``make r141-rate``.

Run release-11
--------------

A clean clone of commit 4895d38, beside the project's locked limits and with an empty HOME, ran ``make signoff
SIGNOFF_FLAGS=--release`` (4 layout threads, 8 sign-off cores) in 161 minutes and then ``make handoff`` for
releases 1.0, 1.2, 1.3 and 1.4.1, about a minute each, on 15 cores, beside two runs of ``make r141-rate`` and a
CI run in its first hour. It rebuilt all eight layouts from committed files,
each byte for byte the same as the working build's (SHA-256 of ``final.def``: partition d8c2285c, release 1.0 top
01a0385a, release 1.2 top e39f72ac, release 1.3 partition 608423be, release 1.3 top f232db7d, release 1.4.1
partition 7ce68b40, release 1.4.1 top da055015; GDS of the release 1.0 top dbf6e148, of the release 1.2 top
773e4b8c, of the release 1.3 partition f38f628a, of the release 1.3 top 06ca030f, of the release 1.4.1 partition
106a975c and of the release 1.4.1 top 1976841f). ``runs/release_11_signoff.txt`` keeps the summary lines.

====================================== ==================================================================
Step                                   Result
====================================== ==================================================================
Partition, ``corner_strip.toml``       ``SIGNOFF PASS``, 31 checks, release bars
Release 1.0 top, ``corner_detector``   ``SIGNOFF PASS``, 32 checks, release bars
Release 1.2 partition and top,         ``SIGNOFF PASS``, 31 and 32 checks, release bars
``corner_strip_125``,
``corner_detector_125``
Release 1.3 partition and top,         ``SIGNOFF PASS``, 31 and 32 checks, release bars
``corner_strip_1_3``,
``corner_detector_1_3``
Release 1.4.1 partition and top,       ``SIGNOFF PASS``, 31 and 32 checks, release bars; partition setup
``corner_strip_1_4_1``,                +0.496 ns and hold +0.112 ns, top setup +0.006 ns and hold
``corner_detector_1_4_1``              +0.043 ns; 70.98 Mevent/s and 27 cycles on the workload, 73.6 mW
Flat timing                            passes every mode and corner: release 1.0 setup +0.684 ns and hold
                                       +0.058 ns, release 1.2 +0.307 and +0.046 ns, release 1.3 +0.340 and
                                       +0.052 ns, release 1.4.1 +0.005 and +0.043 ns
Checks and spare checks                ``make checks``, ``make grade-checks``, ``make r13-checks`` and
                                       ``make r141-checks`` pass (scan flush of every chain, reset run,
                                       readout rail); ``make r13-spare-check`` and the release 1.4.1
                                       spare check pass (40 clusters of 16 cells, all 80 spare flops on
                                       the chains)
Hand-offs                              release 1.0: 16 of 16, release 1.2: 17 of 17, release 1.3: 18 of
                                       18, release 1.4.1: 18 of 18 read-back checks pass in their own
                                       runs, and those of releases 1.2, 1.3 and 1.4.1 also within ``make
                                       signoff``; releases 1.3 and 1.4.1 compare their scan chains with
                                       the release before. The top views of every release and the
                                       partition views of releases 1.0, 1.3 and 1.4.1 equal the committed
                                       ones in ``views/`` byte for byte (release 1.2's partition views
                                       are not kept there)
====================================== ==================================================================

Every figure of the eight sign-off runs equals that of the working runs strip-12, top-17, g125-strip, g125-03,
r13-strip-02, r13-top-16, r141-strip-02 and r141-top-13 (the record check passed at each level). CI
(``.ci/run``) passed 32 of 32 steps from a clean clone with an empty HOME on commit af6a0ed, whose design files
are the same, in 30 minutes beside this run.

The kit's extra DRC rules are not part of the run. Outside it they found no error on the release 1.4.1 top's GDS
1976841f, the one that release-11 rebuilt (``runs/release_1_4_1_drc_extra.rst``).

Release runs release-9 (commit 12cde10) and release-10 (commit c8cfb71) stopped before they reached the end
(``runs/release_9.rst``, ``runs/release_10.rst``).
