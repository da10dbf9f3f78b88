top-17: the top's record run
============================

The first ``signoff run -j 12 --record signoff/corner_detector.toml`` on the layout of top-16 (commit a0d1ea1)
ended in ``SIGNOFF FAIL`` on ``drc``, ``lvs`` and ``levels``, and read 17.2 mW of power. A partition run
with ``--release`` on the same partition GDS started while it ran and emptied ``build/signoff/corner_strip``,
which the top's ``levels``, ``lvs``, ``drc`` and power read. With no finished partition run to show that
the partition is clean, the top's DRC looked inside the partitions and found 16,384 off-grid Metal1 pin
shapes (``metal1_pin_Offgrid``, at x = 4,247.68 um, inside the kit's SRAM cells of ``u_strip3``), its LVS
found no evidence for ``corner_strip``, and the partitions' power was left out. That partition run itself
ended in ``SIGNOFF PASS`` under the release bars (12:54, same GDS and DEF as strip-12).

The run was repeated alone, with the partition's folder holding that passing run:
``signoff run -j 14 --record signoff/corner_detector.toml`` (commit e486897) took 16 minutes and ended in
``SIGNOFF PASS``, with 31 checks passed (``runs/top_17_signoff.txt``).

========================= ===============
Figure                    top-17
========================= ===============
Setup, func, slow (ns)    +0.687
Hold, worst corner (ns)   +0.080
Placed cells              16,798
Power (mW)                48.59
Static drop, worst net    0.214%
Mutants, all and control  93.3% and 90%
========================= ===============

``make flat-timing`` on top-17 and that partition run passed at every corner and mode: setup +0.684 ns and
hold +0.058 ns at worst, and through the partitions' pins +2.14 ns and +0.23 ns
(``runs/top_17_flat_timing.txt``). ``make checks`` passed on these layouts (scan flush, reset run, and the
readout rail at 0.048 of the TopMetal2 limit).

Not run: the clean-clone ``make signoff`` of this commit, the top's run with ``--release``, and the kit's
extra DRC rules on the top.
