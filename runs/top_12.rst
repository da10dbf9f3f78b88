top-12: top sign-off with the stronger bench
============================================

The layout is that of top-11, and the partitions' run is strip-09. Only the bench changed (commit 8b3e6e0).
``signoff run -j 8 --record signoff/corner_detector.toml`` took 17 minutes and ended in ``SIGNOFF OPEN``
with 29 checks passed, as top-11 did; placement's ``legal`` item is the one open item, the crash of
OpenROAD's check_placement (``runs/top_12_signoff.txt``). Every figure equals top-11's.

================================= =========== ===========
Mutants                           top-11      top-12
================================= =========== ===========
All modules, caught of 30         26          28
Control logic, caught of 20       16          18
================================= =========== ===========

The new sweep of ``halo_bank`` catches mutants 24, 30, 91 and 104. Mutants 14, 25, 95 and 105 survive.
Mutant 25 acts on the frozen list's slot 3, which stays empty (``runs/strip_09.rst``). Mutant 95 loads
write-queue slot 3 without a push only when the queue holds three entries at most, so a real write replaces
it before it is read. Mutant 105 sets strip 3's east-halo flag, which reaches no strip. Mutant 14 clocks a
region SRAM's write port on the falling edge, whose early write carries the address, data and mask of the
next rising edge; that it never shows is expected, not shown. Each rests on reasoning and simulation.

Flat timing and ``make checks`` were not run again: both levels' layouts and parasitics are those of
top-11 and strip-08.
