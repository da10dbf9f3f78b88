Bench mutants: the score multiplier's carry word bound
=======================================================

Run bm-01, at commit 05f5cc0, judges the mutant ``score_carry`` of ``make bench-mutants``
(``mk/top_grade_1_4_1_mutants.mk``, ``doc/checks.rst``, Mutant proofs): line 77 of
``rtl/strip/harris_score.sv``, ``carry_high = middle(high[base], high[base + 1], high[base + 2]) + 1;`` with
``- 1`` in place of ``+ 1``. The multiplier's carry word then keeps its bits 7 to 38 instead of 7 to 42. The
targets and the runs by hand use the project's simulator with 4 threads, except the last run by hand, which is in
Verilator, as sign-off's bench check is.

Targets
-------

=========================================== ======== ============================================================
Command                                     Time     Result
=========================================== ======== ============================================================
``make bench-mutants``                      4 s      pass. ``test=score_range`` passes on the sources (2,070
                                                     events, 13,880 edges) and fails on the copy with 4 errors,
                                                     the bench's limit, each a word of the right event with the
                                                     wrong score
``make bench-mutants-negative``             3 s      pass. Judged by ``test=latency`` the mutant is not caught (0
                                                     errors, ``BENCH PASS``), so the target fails, as it must
``signoff run -j 8``                        61 s     ``SIGNOFF PARTIAL`` with lock, design and bench passing: 12
``signoff/corner_detector_1_4_1.toml``               of 12 runs pass, the boundaries run with ``score_range`` from
``--only lock,design,bench``                         edge 5,126 (2,783 events, 18,290 edges); figures 70.98
                                                     Mevent/s, 7,213 cycles, 27 cycles latency, corner ratio
                                                     0.3186, as in ``runs/signoff.csv``
=========================================== ======== ============================================================

The four errors of ``test=score_range`` on the copy are the centres of the first four windows whose centre
score differs, all at K = 0xFFFF, where the model gives -32768:

====== ========== ======= ===============
Word   Event      Score   Expected score
====== ========== ======= ===============
43     (64, 64)   -31718  -32768
86     (128, 64)  -31369  -32768
173    (256, 64)  -21200  -32768
215    (320, 64)  -15464  -32768
====== ========== ======= ===============

Runs by hand
------------

Each copy holds the sources that ``make r141-sources`` writes to ``build/r141/src``, or the frozen sources of
``git ls-files rtl tb model design.json``, with the mutant's line changed, and runs the twelve runs that the
design description lists (``+test=NAME``, with ``+seed=1`` and ``+seed=2`` for ``random``) from inside the copy
with ``tb/bench.f``, as ``make bench-mutants`` runs its case:

=============================================== ============ ==========================================
Sources                                         Period       Result
=============================================== ============ ==========================================
release 1.4.1 without the case (patch           8.0 ns       12 of 12 pass
``3_score_range_bench.patch`` reversed), mutant
release 1.4.1 with the case, no mutant          8.0 ns       12 of 12 pass
frozen sources and locked bench of release      8.695 ns     12 of 12 pass
1.0, mutant
release 1.1 (``make eco-sources``), mutant      8.695 ns     12 of 12 pass
release 1.4 (``make r14-sources``), mutant      8.0 ns       12 of 12 pass
release 1.4.1 with the case, mutant, boundaries 8.0 ns       fails: 4 errors, the first at word 819,
run in Verilator                                             event (128, 64), score -16611, expected
                                                             -32768
=============================================== ============ ==========================================

So no run of the benches of releases 1.0, 1.1 and 1.4 (releases 1.2 and 1.3 run release 1.1's at 8.0 ns, which
was not run here) and none of the release 1.4.1 bench before the case tells the mutant from the design. The
boundaries run, which sign-off's bench check of both release 1.4.1 levels runs in CI, now does.
