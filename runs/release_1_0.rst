release-1 and release-2: make signoff from a clean clone
========================================================

Release 1.0 was judged by ``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_CORES=12`` followed by
``make handoff``, each time in a fresh clone of the repository with an empty ``HOME`` and an empty build
folder. The layouts were rebuilt from synthesis on. Both clones rebuilt exactly the layouts of strip-12 and
top-17: the final DEFs and the top's GDS have the same SHA-256 as those runs' (top DEF ``01a0385a...``,
partition DEF ``d8c2285c...``, top GDS ``dbf6e148...``).

release-1
---------

Commit 5fa3767, 15:14 to 15:57. The partition ended in ``SIGNOFF PASS`` under the release bars, and the top
in ``SIGNOFF FAIL`` on ``rebuilt`` alone. Flat timing, ``make checks`` and the hand-off passed::

  FAIL  rebuilt      1 of 4 items passed, 1 s
        fail views/corner_detector_typ.lib: 1 entries differ from build/handoff/corner_detector_typ.lib: (its groups)
  SIGNOFF FAIL corner_detector (not signed off): 31 passed; failed: rebuilt; not applicable: frozen, faults

The top's three timing views differed from the committed ones in their table indices (a load index of
0.0037351 pF against 0.0039056 pF, for example). ``make signoff`` wrote the top's views before any sign-off
run of the top existed, so ``mk/handoff.mk`` timed them on the flow's own extraction. The committed views
were written in the working build after a sign-off run and were timed on sign-off's extraction, as
``doc/integration.rst`` states. The final ``make handoff`` of the same clone, which came after the top's
run, wrote views equal to the committed ones byte for byte. A clean build could therefore never pass
``rebuilt`` in one pass.

Commit 3757e63 runs sign-off's extraction of the top alone (``signoff run --only parasitics`` in
``build/signoff_extraction/corner_detector``, 43 s) before the views are written and points the views at it.
Run by hand in the release-1 clone, the views that it gave equal the committed ones.

release-2
---------

Commit 64e5de1, 16:02 to 16:42, 39 minutes for ``make signoff``. Both levels ended in ``SIGNOFF PASS``
under the release bars, and every later step passed (``runs/release_2_signoff.txt``)::

  SIGNOFF PASS corner_strip: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS corner_detector: 32 passed; not applicable: frozen, faults
  checks: all passed
  readback: 16 of 16 checks passed
  handoff: wrote build/handoff/MANIFEST.rst, 27 files
  make signoff rc=0
  make handoff rc=0

The figures equal those of the README's table, which come from strip-12 and top-17:

========================== ================ ================ ================ ================
Figure                     strip-12         release-2        top-17           release-2
                                            partition                         top
========================== ================ ================ ================ ================
Setup, slow (ns)           +1.152           +1.152           +0.687           +0.687
Hold, worst corner (ns)    +0.094           +0.094           +0.080           +0.080
Power (mW)                 7.85             7.85             48.59            48.59
Cell area (um2)            363,715          363,715          342,339          342,339
Die area (um2)             1,848,148        1,848,148        9,577,555        9,577,555
Synthesized cells          18,080           18,080           9,123            9,123
Sustained rate (Mevent/s)  65.31            65.31            65.31            65.31
Latency (cycles)           27               27               27               27
========================== ================ ================ ================ ================

Flat timing gave setup +0.684 ns and hold +0.058 ns (shift, fast) over both levels, as on top-17. The scan
flush traced all 20 chains (747 and 780 cells), the reset run saw ``event_ready`` rise 515 cycles after
reset, and the readout rail's worst item reached 0.048 of its limit. The hand-off's timing model lay
between 0.341 ns pessimistic and 0.002 ns optimistic against flat timing at the slow corner.

Not run: the top's DRC leaves out the kit's extra rules, as in every top run (``runs/top_13.rst``). Release
1.0 is the commit that records this run, which differs from 64e5de1 only in ``README.rst``, ``runs/`` and
``doc/``.
