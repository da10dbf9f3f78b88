Release 1.2, the 125 MHz grade: runs g125-strip and g125-01 to g125-03
======================================================================

The grade is the release 1.1 function at an 8.0 ns core clock (``doc/plan.rst``, Release 1.2). Its partition
configuration judges the release partition's layout, and its top is a new implementation of the release 1.1
RTL on the release floorplan (``mk/top_grade.mk``). A top run from synthesis to GDS takes about four minutes
on 6 threads, so each try was a whole run. g125-01 and g125-02 ran from working states of the scripts that the
commits after them replaced, so the run table gives them no commit. Their figures are the flow's, on its own
extraction after ``7_eco``, at the slow corner; those of g125-03 are also sign-off's.

============ ================================================================ ========== ======== ==========
Run          Change                                                           Setup, ns  Hold, ns Result
============ ================================================================ ========== ======== ==========
g125-strip   release partition layout judged at 8.0 ns                        +0.457     +0.094   PASS
g125-01      release 1.1 RTL and the release top's stages at 8.0 ns           -0.068     +0.041   missed
g125-02      region memories' read registers clocked after their memories     -0.285     +0.042   missed
g125-03      the repair's price of area raised from 1.2 to 10 per 1 % of      +0.308     +0.048   PASS
             period
============ ================================================================ ========== ======== ==========

g125-strip
----------

``signoff run --record signoff/corner_strip_125.toml`` on the partition's layout of release 1.0 and 1.1
(strip-12, final DEF SHA-256 ``d8c2285c...``) at 8.0 ns, with the grade's port budgets (3.0 ns on the top's
side). It passed 30 checks (``runs/grade_125_strip_signoff.txt``): setup +0.457 ns on the bank read path
that had +1.152 ns at 8.695 ns, hold +0.094 ns, 70.98 Mevent/s and 27 cycles on the bench at
``+period_ns=8.0``. The grade therefore keeps the release partition and its views.

g125-01
-------

The release top's stages, unchanged, on the release 1.1 RTL synthesized at 8.0 ns (9,594 cells), with the
grade's constraints. Placement (ideal clocks) read -0.285 ns at ``u_merge.write_pointer[5]``, and the tree
stage's repair closed that. Global route read +0.093 ns, the routed layout -0.143 ns, and the ECO on
sign-off's parasitics ended at -0.068 ns with 17 ends short, all of them region memory read registers::

  Startpoint: u_region_store.u_ram0.u_macro        clock network delay (propagated)  3.403
  u_region_store.u_ram0.u_macro/A_DOUT[0]           6.973  10.376
  Endpoint: u_region_store.g_read[0].held[0]        clock network delay (propagated)  2.835
                                                    clock reconvergence pessimism      0.207
  slack (VIOLATED)                                  -0.068

The path is the memory's clock-to-output and two inverters. The balanced tree clocked the read registers,
behind their clock gates, 0.04 to 0.27 ns before their memories' clock pins (``make grade-watch``), and the
release 1.0 tree had done the same by up to 0.23 ns, which left +0.775 ns at 8.695 ns but nothing at 8.0 ns.
The paths that start at these registers kept 0.74 ns. Fix: the grade's tree step
(``flow/corner_detector_125/read_clock.tcl``) puts buffers ahead of each read gate's clock input until its
registers are 0.30 ns after the later clock pin of their memory, on placement estimates.

g125-02
-------

Three buffers at each of the four read gates put the read registers 0.23 to 0.28 ns after their memories at
the tree, and 0.03 to 0.25 ns after them once routed. The read registers then kept +0.214 ns, but the ingress
to pointer table paths missed: global route read +0.300 ns, the routed layout -0.209 ns and the ECO
-0.285 ns, with 31 ends short, most of them region pointer table registers::

  Startpoint: u_ingress.captured_event[15]   Endpoint: u_region_store.g_row[4].g_strip[1].g_column[0].pointer[4]
  rebuffer10796/X (sg13g2_buf_1) 0.271   rebuffer10000/X (sg13g2_buf_1) 0.383   rebuffer3168/X (sg13g2_buf_1) 0.616
  slack (VIOLATED) -0.285

The path crosses from the south band to the north band on one-drive buffers. The repair on the global routes,
with a setup margin of 1.0 ns, had stopped at +0.30 ns, and the ECO's repair stopped with the tool's message
that further steps gained less than they cost at its default price of 1.2 % of area for 1 % of the period;
at 55 % utilization of the room that the partitions leave, area is cheap. Fix: the grade's repair settings
(``tools/layout_125.tcl``) raise that price to 10 for every stage of the grade's top.

g125-03
-------

The tree stage read +0.345 ns, global route +0.473 ns, the routed layout -0.059 ns, and the two ECO stages
+0.214 and +0.245 ns on the flow's extraction. Sign-off's timing on its own extraction (``--only timing``)
gave +0.308 ns and +0.048 ns, and the whole run ``signoff run --record signoff/corner_detector_125.toml``
passed 31 checks (``runs/grade_125_signoff.txt``): setup +0.308 ns on the region memory read path
(``u_region_store.u_ram1.u_macro/A_DOUT[27]`` to ``g_read[1].held[27]``), hold +0.048 ns, 70.98 Mevent/s,
27 cycles, IR drop 0.19%, DRC and LVS clean, the same four surviving mutants as release 1.1 (93.3% and 90%).
No change to the RTL was needed.

The watched endpoint groups at each stage (``make grade-watch WATCH_STAGE=STAGE``, slow corner; placement
with ideal clocks, then propagated; extracted wires from ``5_2_route`` on):

================================== ======== ======== ======== ========= ======== ========
Endpoints                          3_place  4_2_cts  5_1_grt  5_2_route 6_final  7_eco
================================== ======== ======== ======== ========= ======== ========
strip 1's dispatch message         +0.409   +0.955   +0.639   +0.134    +0.585   +0.654
register
all dispatch registers             -0.460   +0.590   +0.155   -0.059    +0.388   +0.267
region pointer table               -0.075   +0.573   +0.438   +0.243    +0.359   +0.311
region memories' read registers    -0.011   +0.345   +0.480   +0.329    +0.321   +0.307
event and corner counts            +1.235   +1.023   +1.450   +1.557    +1.553   +1.527
region memories' inputs            -0.487   +0.633   +0.370   +0.144    +0.214   +0.245
================================== ======== ======== ======== ========= ======== ========

The read registers stand 0.14 to 0.32 ns after their memories' clocks at ``7_eco``. Strip 1's dispatch
register, the plan's one path under 0.695 ns on the release placement, keeps +0.654 ns: the new placement and
the repair at 8.0 ns shortened its north band wires, and no placement constraint was added for it. The counts
stand beside CORNERS and the read data register, between x = 2,180 and 2,380 um, about 900 um west of the
egress registers (mean x = 3,188 um), and keep over 1 ns at every stage.

After the repair on the global routes, the incremental route left 84 gcell edges over their adjusted capacity
by 206 tracks, 61 of them with more wires than free tracks, at the mouth of the channel between strips 0
and 1 under the pointer table (near x = 1,150 um, y = 1,740 um); the first global route had 2 tracks over.
A try with the price at 5 in place of 10, from the same floorplan, left 53 edges over by 136 tracks at
the same place (global route +0.196 ns; not kept), so the crowding comes with the place more than with the
amount of repair. The detailed router ended with no violation, and sign-off's routing and DRC checks passed.

Further figures of g125-03: 18,601 placed cells of 372,313 um2; utilization of the room that the partitions
leave 55.3% placed and 58.1% final (the plan's target is 54%, release 1.0 had 54.7% and 56.7%); flat timing
across both levels +0.307 ns setup and +0.046 ns hold in ``func`` (``make grade-flat-timing``); the checks
(``make grade-checks``) passed: all 20 chains flushed, the four-state reset run, and the readout rail at 0.047
and 0.048 of TopMetal2's limit. ``make grade-clock TOP_CLOCK_STAGE=7_eco`` at the slow corner: ``clk``
insertion mean 3.061 ns, port registers from -0.197 to +0.303 ns of the mean (0.500 ns spread; release 1.0
top-17: 0.333 ns), the partitions' registers 0.12 to 0.17 ns before the top's mean (release 1.0: 0.02 ns),
``axi_clk`` port registers within 0.069 ns; sign-off's port skew check passed with 0.098 ns.
