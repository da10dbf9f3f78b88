top-05: the partition's abstract and timing view
================================================

The partition's abstract and its slow timing view arrived in ``build/corner_strip/`` (from its routed
design), so the top flow took them in place of the stand-in and ran again from synthesis. Synthesis now
times the partition's pins too: 9,114 cells, 3,120 registers, and an estimate 0.77 ns short of the clock.
The outline and the pin positions are those of the stand-in, and floorplan, pins and grid came out as
in top-03.

Cause. With the partition's view, four paths into the partitions were timed for the first time, and the
reset paths to three of them missed::

  u_strip3/rst_n (corner_strip)           5.34    5.90   -0.57 (VIOLATED)
  u_strip0/rst_n (corner_strip)           5.31    5.70   -0.39 (VIOLATED)
  u_strip2/rst_n (corner_strip)           5.45    5.47   -0.02 (VIOLATED)

The partition's view asks for ``rst_n`` 1.96 ns before its clock pin, and the report gives that pin a
clock network delay of -1.14 ns, so the reset has 5.3 ns. The synchronized reset reached the pins
through the pointer table's tree, whose path ran from the synchronizer in the south-west up into the north
band and back (two wires of 0.3 pF), 5.9 ns.

Fix. Before the timed placement the flow inserts a buffer of its own in front of the four partition
``rst_n`` pins and marks it untouchable, so that the placer and repair treat the branch apart from the
pointer table's tree.

========================= ============ ============== ============
Figure                    top-03       views, before  top-05
========================= ============ ============== ============
Partition timing          none         slow view      slow view
WNS, func, slow (ns)      +1.060       -0.568         +0.941
TNS (ns)                  0.000        -0.978         0.000
Worst into a partition    not timed    -0.568         +1.75
Worst out of a partition  not timed    -              +1.73
Worst hold, ideal (ns)    -0.035       +0.025         -0.080
Cells                     12,784       12,988         12,939
Cell area (um2)           287,827      292,358        291,215
Utilization (plan)        54.1%        54.3%          54.2%
========================= ============ ============== ============

In top-05 the partitions' reset pins have 1.94 ns of slack, the worst path into a partition is its
``res_ready`` (1.75 ns) and the worst out of one ends at the merge's ``head_strip`` (1.73 ns). The worst path
of the top is the address of a region SRAM (0.94 ns), then the SRAM reads (0.98 ns).

Trial drop with the partition's abstract, each partition still at an assumed 60 mW: 0.48% on VDD, 0.51% on
VSS, 0.12% and 0.02% on the readout rail.

The early sign-off on ``build/flow_top/3_place.def`` times the partition's view now: SIGNOFF PARTIAL, lock,
exceptions, constrained (19 of 19) and sdc (20 of 20) passed. It notes that ``rst_n`` and ``axi_rst_n``
are timed by their set_max_delay alone.

Not checked: hold after the clock tree, the fast and typical views, the partition's real power, and
routing.
