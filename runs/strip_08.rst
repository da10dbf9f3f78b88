strip-08: whole sign-off of the partition with armed checks
===========================================================

The partition's layout is that of strip-07. Its RTL now arms the checks of ``strip_queue``,
``surface_store`` and ``patch_window`` at the first reset (commits b1dc337 and 48ca38f), because the top's
gate-level runs in top-10 fired ``write_queue_within_depth`` from a random start before any reset. Only the
checks read the flag, and synthesis gives the same netlist byte for byte, so every layout stage stood.

``signoff run -j 8 --record signoff/corner_strip.toml`` took 23 minutes and ended in ``SIGNOFF PASS``
(``runs/strip_08_signoff.txt``). The figures equal strip-07's, and ``runs/signoff.csv`` kept its rows.

============================= =========== ===========
Figure                        strip-07    strip-08
============================= =========== ===========
Setup, worst corner (ns)      +1.285      +1.285
Hold, worst corner (ns)       +0.081      +0.081
Power, workload (mW)          7.93        7.93
Gate-level items              0 of 22     24 of 24
Mutant bars                   failed      met
Verdict                       FAIL        PASS
============================= =========== ===========

The first attempt stopped in the ``rtl`` check: the RTL reader wants a plain if-else under an asynchronous
load, and the flag's register had no else branch::

  rtl/strip/strip_queue.sv:90:5: error: simple if-else pattern expected in modeling an asynchronous load on a flip-flop

With the queue-depth check's bound made wrong on purpose (``count == '0``), the armed check still fires after reset, at
4.9 us in ``test=workload``, so arming does not blind it.

A rebuild of the partition from a clean checkout (``make strip-signoff-files``, 4 threads) gave the same
DEF, LEF and Liberty views, and a GDS that KLayout's layout comparison finds equal.

Left open: mutant survivors 5, 8, 9, 13 (all) and 104 (control), which the bar allows but which still need
better tests.
