strip-09: partition sign-off with the stronger bench
====================================================

The layout and RTL are those of strip-08. The bench's ``halo_bank`` run now fills every bank's write queue
two and three deep while windows merge queued sets, and the ``resets`` run checks each strip's latency and
capacity after a reset in the middle of a job (commit 8b3e6e0). The workload and latency runs are unchanged.

``signoff run -j 6 --record signoff/corner_strip.toml`` took 22 minutes and ended in ``SIGNOFF PASS``
(``runs/strip_09_signoff.txt``). The recorded figures did not change.

================================= =========== ===========
Mutants                           strip-08    strip-09
================================= =========== ===========
All modules, caught of 30         26          28
Control logic, caught of 20       19          20
Bench, 12 runs in Verilator       7.5 s       8.2 s
================================= =========== ===========

The survivors are mutants 9 and 13, which act only on slot 3 of the frozen list in ``patch_window``. That
slot stays empty: a bank queue holds four entries only at a read edge, since room is checked against the
count before that edge's pop, and the next read comes at least 5 edges later, when the queue holds three at
most. This rests on reasoning and simulation. The sign-off prover does not settle it.
