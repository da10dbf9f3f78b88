Integration notes
=================

``corner_detector`` is a hard block of 4,615.20 x 2,075.22 um in IHP SG13G2 that scores the events of the
sensor's readout macro and hands them, in arrival order, to the output and control block. It holds four
partitions, four region SRAMs and the readout macro ``event_readout``, which sits flush with the block's
north edge under the pixel array. The output and control block abuts the south edge, and the core supply
enters at the west and east edges. The ports and registers are specified in ``interface.rst``, and the
floorplan is derived in ``floorplan_top.rst``.

Each figure below names the run that made it (``runs/``). strip-12 is the partition's record sign-off run
and top-17 the top's. top-17 judged the same layout as top-16 and gave the same figures, so every top
figure below is cited from top-17. Pin positions come from that layout through
``flow/corner_detector/pin_report.py``, which you run again after a new layout::

  python3 flow/corner_detector/pin_report.py --def build/corner_detector/final.def

South edge and the output and control block
-------------------------------------------

The 210 signal pins other than the column lines are on the south edge, on Metal2, 0.20 x 0.72 um, from
y = 0 to 0.72 um. They are 21.60 um apart, from ``rst_n`` at x = 50.40 um to ``clk`` at x = 4,564.80 um, in the
order of the port table of ``interface.rst``, each bus from bit 0 in the west. Your pins must face them at
the same x. Signals inside the block route on Metal2 to TopMetal1, and TopMetal2 carries supply only. The
abstract blocks every layer that the block uses over its whole outline, so plan no chip wires over it.

=================== ===== ===== ================= ==========================================
Port                Dir   Bits  x, first to last  Neighbour
=================== ===== ===== ================= ==========================================
``rst_n``           in    1     50.40             drives, asynchronous
``axi_rst_n``       in    1     72.00             drives, asynchronous
``test_mode``       in    1     93.60             drives, static in each mode
``scan_en``         in    1     115.20            drives, static in each mode
``scan_in``         in    20    136.80 to 547.20  drives
``scan_out``        out   20    568.80 to 979.20  samples
``axi_phase``       in    1     1,000.80          drives on ``clk``
``s_axi_awaddr``    in    8     1,022.40 to       drives on the AXI clock
                                1,173.60
``s_axi_awvalid``   in    1     1,195.20          drives
``s_axi_awready``   out   1     1,216.80          samples
``s_axi_wdata``     in    32    1,238.40 to       drives
                                1,908.00
``s_axi_wstrb``     in    4     1,929.60 to       drives
                                1,994.40
``s_axi_wvalid``    in    1     2,016.00          drives
``s_axi_wready``    out   1     2,037.60          samples
``s_axi_bresp``     out   2     2,059.20 to       samples
                                2,080.80
``s_axi_bvalid``    out   1     2,102.40          samples
``s_axi_bready``    in    1     2,124.00          drives
``s_axi_araddr``    in    8     2,145.60 to       drives
                                2,296.80
``s_axi_arvalid``   in    1     2,318.40          drives
``s_axi_arready``   out   1     2,340.00          samples
``s_axi_rdata``     out   32    2,361.60 to       samples
                                3,031.20
``s_axi_rresp``     out   2     3,052.80 to       samples
                                3,074.40
``s_axi_rvalid``    out   1     3,096.00          samples
``s_axi_rready``    in    1     3,117.60          drives
``score_data``      out   64    3,139.20 to       samples on ``clk``
                                4,500.00
``score_valid``     out   1     4,521.60          samples on ``clk``
``score_ready``     in    1     4,543.20          drives on ``clk``
``clk``             in    1     4,564.80          the chip's clock tree
=================== ===== ===== ================= ==========================================

Every output comes from a register, at most through a buffer. Every input but ``clk``, ``scan_en`` and
``test_mode`` meets a buffer of its own first. The constraints model your drivers as ``sg13g2_buf_4`` and
your inputs as 10 fF.

The block makes its AXI clock ``axi_clk`` by a clock gate on ``clk`` that passes every second core edge. Its
enable register takes the inverse of ``axi_phase`` at each core edge. Drive ``axi_phase`` high in each core
cycle that ends with a rising edge of your AXI clock, so that ``axi_clk`` rises on the same core edges as
yours. Your AXI clock must therefore come from the same ``clk`` and be balanced with it. ``axi_phase`` must
keep alternating in every cycle, through both resets, because the enable register has no reset. In
``shift`` the gate is open and ``axi_clk`` equals ``clk``.

Readout macro and north edge
----------------------------

The macro ``u_readout`` (1,500 x 160 um, R0) has its lower-left corner at (1,557.60, 1,915.22) um, centred
on the die, with its upper edge on the block's north edge. The block keeps cells 30 um away from its west,
south and east sides and blocks every routing layer over it but Metal4, its pin layer. Its own abstract
blocks Metal4 from 1.5 to 158.5 um of its height. The block drives the macro's clock and ``event_ready``
and samples ``event_data`` and ``event_valid`` inside, so none of these reach the chip.

The 640 column lines of the pixel array land on the macro's column pins through the ports
``pixel_column[639:0]``. Each port is a Metal4 shape of 0.30 x 1.00 um at the top of the die, over the
macro's own pin of 0.20 x 1.00 um, from ``pixel_column[0]`` at x = 1,572.96 um to ``pixel_column[639]`` at
3,042.24 um. They are 1.92 or 2.40 um apart on the 0.48 um track grid (2.30 um on average), so take each
position from the abstract. The column lines are analog and are not timed.

The macro has a rail of its own, ``VDD_RO`` and ``VSS_RO`` at 1.2 V, which draws a steady 6 mA (7.2 mW in
its Liberty). Each net has one TopMetal2 pin of 4 x 4 um on each side of the macro, at the north edge from
y = 2,071.22 to 2,075.22 um, and a 4 um TopMetal2 strap inside the keep-out down to the macro's side pin:

=========== ================================ ===========================================
Net         Pin centres, x (um)              Strap
=========== ================================ ===========================================
``VSS_RO``  1,551.60 and 3,063.60            4 um from the macro, to its pins 128 to 140 um
                                             above its lower edge
``VDD_RO``  1,543.60 and 3,071.60            8 um further out, to its pins 20 to 32 um up
=========== ================================ ===========================================

Connect both sides of each net. Sign-off's drop analysis feeds both. With all 6 mA through one side, the
``VDD_RO`` strap drops 3.7 mV (``floorplan_top.rst``).

Core supply
-----------

``VDD`` and ``VSS`` enter only at the ends of the 37 TopMetal2 strap pairs that cross the die from west to
east. Each end is a pin of 10 x 10 um on TopMetal2 at the die edge, at x = 0 to 10 um in the west and 4,605.20
to 4,615.20 um in the east. ``VSS`` pins are centred from y = 21.34 to 1,821.34 um and ``VDD`` pins from
46.34 to 1,846.34 um, each net every 50 um. Feed all 74 ends of each net from your TopMetal2. Each strap is
fed at both ends and nowhere else, and sign-off took every end as an ideal supply. No core strap reaches
above 1,856.34 um, clear of the readout rail.

The plan gives each rail a drop of 2% of 1.2 V inside the block, 1.0% to the partition and 1.0% to the
top, counted from the pins. The drop in your own grid up to the pins is not in these figures.

=============== =============== ================ ================ =========
Net             Level           Share            Static drop      Run
=============== =============== ================ ================ =========
``VDD``         partition       1.0%             0.019%, 0.23 mV  strip-12
``VSS``         partition       1.0%             0.024%, 0.29 mV  strip-12
``VDD``         top             1.0%             0.214%, 2.57 mV  top-17
``VSS``         top             1.0%             0.187%, 2.24 mV  top-17
``VDD_RO``      top             1.0%             0.123%, 1.47 mV  top-17
``VSS_RO``      top             1.0%             0.020%, 0.24 mV  top-17
=============== =============== ================ ================ =========

The readout rail has no partition level, and its share is sign-off's limit for every net.

The block draws 48.6 mW at the typical corner on sign-off's workload (top-17), of which 7.2 mW is the
readout macro on its own rail. The readout rail carries at most 0.048 of the TopMetal2 current density
limit (``make rail-em`` on the currents of top-17).

Clock
-----

``clk`` enters at the eastmost south pin and runs west along the south band to the tree's root below the
middle channel. The port budgets count from the mean clock arrival at the block's registers, so treat the
``clk`` pin as a sink with the mean insertion below when you balance the chip's tree.

================ ========== ================= ================ ===========================
Clock            Corner     Mean insertion    Port registers   Farthest port register
                                                               from the mean
================ ========== ================= ================ ===========================
``clk``          slow       2.881 ns          68               0.143 ns
``clk``          typical    1.875 ns          68               0.021 ns
``clk``          fast       1.304 ns          68               0.022 ns
``axi_clk``      slow       2.972 ns          55               0.029 ns
``axi_clk``      typical    1.889 ns          55               0.018 ns
``axi_clk``      fast       1.279 ns          55               0.012 ns
================ ========== ================= ================ ===========================

These are sign-off's figures of run top-17 on its own extraction, within its limits of 0.5 ns for ``clk``
and 0.52 ns for ``axi_clk``. The worst clock slew at a register is 50.4 ps at the typical corner.

Port budgets
------------

``interface.rst`` budgets the time outside the block. The table gives the worst slack that each group
keeps inside its budget in sign-off's timing of top-17, in ``func``, which times the partitions by their
own timing views. Your side may use each group's budget plus its setup slack before the block misses.
Hold assumes that your outputs change no earlier than the clock edge at
the block's registers, and the hold slack is the margin left.

=============================== ========= ================ ============ ==========================
Ports                           Clock     Budget outside   Setup slack, Hold slack, fast
                                          (max, min)       slow
=============================== ========= ================ ============ ==========================
``score_data``, ``score_valid`` ``clk``   3.5, 0 ns        2.916 ns     0.339 ns
``score_ready``, ``axi_phase``  ``clk``   3.5, 0 ns        3.026 ns     0.225 ns (``score_ready``)
AXI outputs                     AXI       7.8, 0 ns        8.073 ns     0.243 ns
AXI inputs                      AXI       7.8, 0 ns        6.428 ns     0.143 ns
``scan_out``                    ``clk``   25% of the       2.843 ns     0.424 ns
                                          period, 0
``scan_in``                     ``clk``   25% of the       2.347 ns     0.123 ns
                                          period, 0
``rst_n``, ``axi_rst_n``        none      4.0 ns to the    1.325 ns     not checked
                                          synchronizer
=============================== ========= ================ ============ ==========================

``score_ready`` reaches the enable of the egress clock gate. ``scan_in`` and the AXI inputs have the least
hold margin, so the registers that drive them must not be clocked earlier than the block's mean insertion.
In ``shift`` every port has 10 ns (25% of 40 ns) on each side, and the setup slacks exceed 25 ns.

Flat timing links both levels with their sign-off netlists and parasitics (``make flat-timing`` on top-17 and the
partition's sign-off run of the strip-12 layout). It gives setup +0.684 ns at slow and hold +0.058 ns at fast over
the whole block in both modes, and +2.14 ns and +0.23 ns on the paths through the partitions' pins, whose own
budgets are 3.0 ns in and out (``runs/top_17_flat_timing.txt``). ``make flat-timing`` also writes each port's
slacks and each clock's reference arrival to ``build/corner_detector/flat/MODE_CORNER.ports.txt``.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes through a two-stage synchronizer on
its own clock, so the block changes state only at clock edges. A reset is seen when its pin is low at the
synchronizer's sampling edge, and glitches on the pins must be avoided.

=============== ========================= ==========================================================
Reset           Minimum low time          Effect of this reset alone
=============== ========================= ==========================================================
``rst_n``       4 core cycles             Every event in flight is dropped. The surface, region
                                          lists, order and sequence count are cleared, and
                                          ``score_valid`` and ``event_ready`` go low. K, THRESHOLD
                                          and the AXI port are unaffected.
``axi_rst_n``   4 AXI cycles (8 core)     K and THRESHOLD return to their reset values, and AXI
                                          transfers in progress are dropped. The core goes on
                                          scoring.
=============== ========================= ==========================================================

After ``rst_n`` rises, each partition clears its surface, and the block takes no event for 514 to 520 core
cycles (515 in the four-state reset run of ``make checks``). STATUS bit 0 reads 1 until then. In
``shift``, ``test_mode`` bypasses the synchronizers, so hold both resets high while you shift.

Scan
----

Every register is on a scan chain. The chains shift on ``clk`` at 40 ns (25 MHz) with ``test_mode`` and
``scan_en`` at 1. ``axi_clk`` then equals ``clk``, and every clock gate is open. In ``func`` both are 0.

============ ======================== ================= ==============
Bits         Chain                    Length (cells)    Run
============ ======================== ================= ==============
0 to 15      partition k on 4k to     747 each          strip-12
             4k+3
16 to 19     top                      780 each          top-17
============ ======================== ================= ==============

Every chain gave a random pattern back after exactly its length in the scan flush of ``make checks`` on
the layouts of strip-12 and top-17. ``scan_en`` and ``test_mode`` are held constant in both modes, so their
own paths are not timed, and no constraint set covers capture cycles. Change them while ``clk`` is stopped.

Hand-off views
--------------

``make handoff`` (``mk/handoff.mk``) gathers the files below into ``build/handoff``, for release 1.1, whose top
is the ECO's layout in ``build/eco`` (release 1.0's with ``HANDOFF_RELEASE=1.0``, below). It takes each level's
final database as it stands, and sign-off's files only from a run that judged that very DEF. It then reads
each file back: every abstract with both netlists in OpenROAD, every Liberty and constraint file in
OpenSTA, and the top's timing model against flat timing of the hand-off's own netlists and parasitics.
``build/handoff/MANIFEST.rst`` lists every file with its size, SHA-256, origin and checks, the commit, the
sign-off runs and the model's figures. The LEF and Liberty views of both levels are committed under
``views/``, with release 1.0's top views under ``views/1.0/`` (``make handoff-update`` copies them there), and
each whole sign-off run's ``rebuilt`` check confirms that they equal the ones built from its layout, as it did
in strip-12, top-17 and eco-10.

=================== ====================================================================================
Views               Files and contents
=================== ====================================================================================
Layout              ``corner_detector.gds``, with the partition's layout merged in, and
                    ``corner_strip.gds``
Abstract            ``corner_detector.lef``, with the supply pins at the strap ends and the readout rail,
                    every used layer blocked, and ``corner_strip.lef``
Timing              ``corner_detector_slow.lib``, ``_typ.lib`` and ``_fast.lib``, and the same three of
                    ``corner_strip``. The top's are made with the ``func`` constraints and the test
                    inputs free, on sign-off's extraction of the top.
Netlist             ``corner_detector.v`` and ``corner_strip.v``, and ``.pg.v`` of each with supply pins
Parasitics          ``corner_detector_slow.spef`` and ``_fast.spef``, and the same two of ``corner_strip``,
                    from sign-off's extraction
Constraints         ``corner_detector_func.sdc`` and ``_shift.sdc``, and those of ``corner_strip``, each
                    mode with the project's sourced files inlined. They source no file. Each port budget
                    counts from the register clock pin that the file names by ``-reference_pin``, the
                    one nearest the mean clock arrival at all three corners on the level's final layout
                    with sign-off's parasitics, and ``MANIFEST.rst`` gives its distance from the mean.
Readout macro       ``event_readout.lef``, the black-box stub ``event_readout.sv`` and
                    ``event_readout_*.lib`` at the three corners
Manifest            ``MANIFEST.rst``, every file with its size, SHA-256, origin and checks, the commit
                    and the sign-off runs
=================== ====================================================================================

For the flat netlist of the chip, read ``corner_detector.v`` with ``corner_strip.v``, and the partition's
SPEF at each of the four instances ``u_strip0`` to ``u_strip3``.

Release 1.1
-----------

Release 1.1 adds the read-only registers EVENTS (0x0C) and CORNERS (0x10), which count the words delivered
at the south pins and those among them with the corner flag (``interface.rst``, Registers). The block was
changed as an ECO on the release 1.0 layout. The partitions, SRAMs, readout macro, supply straps, pins and
outline are those of release 1.0, and the new logic is placed in the south band below the partitions.

Your side sees these changes:

* A read of 0x0C or 0x10 answers OKAY with a count, where release 1.0 answered SLVERR and read 0. A write to
  0x0C clears both counts and a write to 0x10 is ignored, and both answer OKAY.
* ``s_axi_rdata[31:16]`` carry the upper halves of EVENTS and CORNERS and read 0 for every other register.
  In release 1.0 they were tied low and the timing views had no arc to them. Connect and time your read data
  path over all 32 bits.
* The port timing moved, as the tables below give.

Pins and outline
~~~~~~~~~~~~~~~~

Both abstracts were compared pin by pin (``build/handoff/corner_detector.lef`` against
``views/1.0/corner_detector.lef``). The size (4,615.20 x 2,075.22 um), class and origin are the same, and each of
the 854 pins keeps its direction, use, layer and rectangles, so no chip wire has to move. The obstructions are also
unchanged. Only the antenna figures of 23 pins differ, those of ``s_axi_araddr[2]``, ``s_axi_arready``, 20 bits of
``s_axi_rdata`` and ``scan_in[19]``, whose nets the ECO routed again. ``make handoff`` repeats this comparison and
fails on any change of a pin shape or of the outline.

Port timing
~~~~~~~~~~~

The figures of this section come from ``make handoff`` on the layout of run eco-10 (commit 2e52049). The
table compares the release 1.1 timing views with those of release 1.0 at each corner
(``build/handoff/corner_detector_CORNER.lib`` against ``views/1.0/corner_detector_CORNER.lib``). It lists
every group of arcs in which at least one table entry moved by more than 1%. Each timing table counts as
one arc (rise and fall, early and late). The figures give the range, over the group, of each arc's largest
move in ns, release 1.1 minus release 1.0. A rise of a setup, hold or clock-to-output figure takes time from
your side. Every arc but those of the clock itself is related to ``clk``. ``make handoff`` writes the full
list, arc by arc, to ``build/handoff_checks/1.1/release_changes.txt``.

================= =================== ========== ================ ================ ================
Ports             Arc                 Arcs moved Slow (ns)        Typical (ns)     Fast (ns)
================= =================== ========== ================ ================ ================
``axi_phase``     hold                2 of 2     +0.042           +0.024           +0.014
``axi_phase``     setup               2 of 2     -0.038           -0.022           -0.013
``axi_rst_n``     setup               2 of 2     +3.975 to +4.785 +2.154 to +2.599 +1.203 to +1.464
``clk``           max clock tree path 2 of 2     +0.530 to +0.684 +0.290 to +0.391 +0.172 to +0.240
``clk``           min pulse width     2 of 2     +0.179           +0.044 to +0.109 +0.069 to +0.073
``rst_n``         setup               2 of 2     +0.132 to +0.258 under 1%         under 1%
``s_axi_araddr``  hold                12 of 12   -1.601 to -0.317 -0.929 to -0.144 -0.516 to -0.077
``s_axi_araddr``  setup               12 of 12   +4.007 to +5.166 +2.181 to +2.885 +1.242 to +1.677
``s_axi_arready`` clock to output     4 of 4     +0.465 to +0.467 +0.284           +0.184 to +0.186
``s_axi_arready`` output slew         2 of 4     +0.008           under 1%         +0.010
``s_axi_arvalid`` hold                2 of 2     -0.222 to -0.173 -0.124 to -0.099 -0.080 to -0.062
``s_axi_arvalid`` setup               2 of 2     +0.708 to +1.390 +0.349 to +0.734 +0.155 to +0.385
``s_axi_awaddr``  hold                12 of 12   -0.552 to -0.040 -0.336 to -0.024 -0.223 to +0.015
``s_axi_awaddr``  setup               12 of 12   +0.759 to +1.783 +0.371 to +0.986 +0.161 to +0.538
``s_axi_awready`` clock to output     4 of 4     +0.489 to +0.531 +0.295 to +0.318 +0.187 to +0.205
``s_axi_awready`` output slew         4 of 4     -0.011 to -0.008 -0.006 to -0.005 -0.004 to -0.003
``s_axi_awvalid`` setup               2 of 2     +0.211 to +1.000 +0.088 to +0.511 +0.040 to +0.253
``s_axi_bresp``   clock to output     4 of 4     +0.226 to +0.234 +0.124 to +0.130 +0.068 to +0.070
``s_axi_bresp``   output slew         4 of 4     +0.002 to +0.003 0.000 to +0.001  under 1%
``s_axi_bvalid``  clock to output     4 of 4     +0.278 to +0.296 +0.150 to +0.165 +0.088 to +0.093
``s_axi_rdata``   clock to output     64 of 64   +0.091 to +0.150 +0.056 to +0.090 +0.036 to +0.059
``s_axi_rdata``   output slew         16 of 64   -0.001 to +0.017 0.000 to +0.020  0.000 to +0.023
``s_axi_rready``  hold                2 of 2     -0.139 to -0.126 -0.076 to -0.071 -0.049 to -0.048
``s_axi_rready``  setup               2 of 2     +0.151 to +0.162 +0.084 to +0.090 +0.056
``s_axi_rresp``   clock to output     4 of 4     +0.535 to +0.619 +0.291 to +0.350 +0.170 to +0.198
``s_axi_rresp``   output slew         4 of 4     +0.010 to +0.011 +0.006 to +0.007 +0.003 to +0.004
``s_axi_rvalid``  clock to output     4 of 4     +0.384 to +0.457 +0.206 to +0.257 +0.119 to +0.141
``s_axi_rvalid``  output slew         4 of 4     +0.012 to +0.014 +0.007 to +0.009 +0.004
``s_axi_wdata``   setup               17 of 32   -0.018 to -0.014 -0.010 to -0.008 under 1%
``s_axi_wready``  clock to output     4 of 4     +0.442 to +0.445 +0.264 to +0.268 +0.171
``s_axi_wstrb``   setup               1 of 4     -0.013           under 1%         under 1%
``s_axi_wvalid``  hold                2 of 2     -0.197 to -0.177 -0.117 to -0.103 -0.070 to -0.065
``s_axi_wvalid``  setup               2 of 2     +0.412 to +1.226 +0.201 to +0.643 +0.079 to +0.330
``scan_en``       hold                2 of 2     +0.017 to +0.018 +0.010           +0.010
``scan_en``       setup               2 of 2     +2.434 to +3.118 +1.320 to +1.875 +0.804 to +1.097
``scan_in``       hold                30 of 40   -0.423 to +0.043 -0.246 to +0.024 -0.146 to +0.014
``scan_in``       setup               30 of 40   -0.039 to +0.469 -0.022 to +0.272 -0.013 to +0.162
``scan_out``      clock to output     52 of 80   +0.106 to +0.453 +0.058 to +0.262 +0.035 to +0.155
``scan_out``      output slew         10 of 80   +0.003           -0.004 to +0.002 +0.001 to +0.003
``score_data``    clock to output     256 of 256 +0.069 to +0.168 +0.054 to +0.110 +0.042 to +0.075
``score_ready``   hold                2 of 2     +0.024 to +0.046 -0.017 to +0.019 -0.027 to -0.019
``score_ready``   setup               2 of 2     +0.960 to +0.996 +0.578 to +0.584 +0.366 to +0.370
``score_valid``   clock to output     4 of 4     +0.072 to +0.077 +0.043 to +0.046 +0.027 to +0.029
``test_mode``     setup               2 of 2     +2.315 to +2.392 +0.981 to +1.032 +0.378 to +0.397
================= =================== ========== ================ ================ ================

The largest moves are on the AXI read address, whose setup grows by up to 5.2 ns at the slow corner, and on
``axi_rst_n``, ``scan_en`` and ``test_mode``. The latest clock arrival at a register (``clk``, max clock tree
path) is up to 0.68 ns later at the slow corner.

The views of release 1.1 add 128 arcs, the clock-to-output delays and slews of ``s_axi_rdata[31:16]``. At
the smallest slew and load of their tables, these delays are 3.879 to 4.324 ns at the slow corner, against
3.772 to 3.846 ns for bits 15 to 0 (3.655 to 3.754 ns in release 1.0). Pin capacitances moved by more than
1% on 59 to 61 ports, all of them AXI ports, ``scan_out`` or ``score_data`` bits. The largest rise is
0.026 pF, on ``s_axi_rdata`` at the slow corner.

Flat timing of the hand-off's own netlists and parasitics, without derates, shows what the moves leave
inside the budgets of ``interface.rst``. The table gives the worst slack of each group in ``func``
(``build/handoff_checks/1.0/flat/func_CORNER.ports.txt`` and ``build/handoff_checks/1.1/flat/``, written by
``make handoff`` of each release).

=============================== ================ ================ ================ ================
Ports                           Setup, slow,     Setup, slow,     Hold, fast,      Hold, fast,
                                release 1.0      release 1.1      release 1.0      release 1.1
=============================== ================ ================ ================ ================
``score_data``, ``score_valid`` 3.000 ns         2.915 ns         0.391 ns         0.437 ns
``score_ready``, ``axi_phase``  3.339 ns         2.390 ns         0.339 ns         0.363 ns
AXI outputs                     8.133 ns         7.738 ns         0.259 ns         0.258 ns
AXI inputs                      6.665 ns         1.985 ns         0.198 ns         0.246 ns
``scan_out``                    3.047 ns         2.882 ns         0.497 ns         0.507 ns
``scan_in``                     2.829 ns         2.547 ns         0.231 ns         0.229 ns
=============================== ================ ================ ================ ================

The clock arrival that the AXI budgets count from, at their reference register, moves from 2.973 to
3.134 ns at the slow corner in the same flat timing, and that of the ``clk`` budgets from 2.869 to
2.877 ns. The clock table and the port budget table above give release 1.0's sign-off figures.

The release 1.1 timing model reads slacks up to 0.485 ns below this flat timing at the slow corner, on the AXI
setup checks, and never more than 0.002 ns above it (``build/handoff/MANIFEST.rst``). That is close to the
read-back's bound of 0.5 ns, so time the AXI ports flat wherever the model leaves you short.

Hand-off of the releases
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds the hand-off of release 1.1 in ``build/handoff`` from the ECO layout (``build/eco``)
and its sign-off run, and reads every file back as for release 1.0, with the comparison above as a
seventeenth check. The top's views of release 1.1 are committed under ``views/``, those of release 1.0
under ``views/1.0/`` and those of release 1.2 under ``views/1.2/``. ``make handoff HANDOFF_RELEASE=1.0``
builds the whole release 1.0 hand-off again in ``build/handoff/1.0``, and ``make handoff-top-views-1.0``
only its top views, which the sign-off run of release 1.0 compares with ``views/1.0/``.
``make handoff HANDOFF_RELEASE=1.2`` builds release 1.2's in ``build/handoff/1.2`` (next section). The
partition's views and the readout macro's serve all three releases.

Release 1.2: the 125 MHz grade
------------------------------

Release 1.2 is the function of release 1.1 at a 125 MHz core clock: ``clk`` at 8.0 ns and ``axi_clk`` at
16.0 ns in ``func``. Scan shift stays at 40 ns. It is a drop-in replacement for release 1.1. The pins, pin
order, outline, obstructions, supply pins and straps, the register map and the function are unchanged
(``interface.rst`` applies as it stands); the partition and its views are those of releases 1.0 and 1.1.
The top was laid out again at 8.0 ns, so its timing views are new and the port timing moved, as below.
The grade's figures come from its sign-off run g125-03 and ``make handoff HANDOFF_RELEASE=1.2`` on that
layout (``runs/grade_125.rst``).

Your side sees these changes:

* The core clock period is 8.0 ns and the AXI clock's 16.0 ns, with the same uncertainty (0.26 ns setup,
  0.05 ns hold) and the same budgets in ns: 3.5 ns for the scored-event bus, counted from the mean clock
  arrival at the block's port registers, and 7.8 ns for AXI4-Lite.
* The sustained rate is 70.98 Mevent/s on the bench's workload (65.31 at 115 MHz); the latency is 27 cycles
  as before.
* The port timing moved, as the tables below give. No pin, register or arc was added or removed.

Pins and outline
~~~~~~~~~~~~~~~~

``make handoff HANDOFF_RELEASE=1.2`` compares the grade's abstract with release 1.1's
(``build/handoff/1.2/corner_detector.lef`` against ``views/corner_detector.lef``): the size, class, pins,
directions, pin shapes and obstructions are the same, and the check fails on any change of these. The
antenna figures differ on 200 pins, since every net of the top was routed anew.

Clock
~~~~~

================ ========== ================= ================ ===========================
Clock            Corner     Mean insertion    Port registers   Farthest port register
                                                               from the mean
================ ========== ================= ================ ===========================
``clk``          slow       3.039 ns          71               0.076 ns
``clk``          typical    1.975 ns          71               0.098 ns
``clk``          fast       1.373 ns          71               0.091 ns
``axi_clk``      slow       3.066 ns          72               0.046 ns
``axi_clk``      typical    1.949 ns          72               0.017 ns
``axi_clk``      fast       1.328 ns          72               0.013 ns
================ ========== ================= ================ ===========================

These are sign-off's figures of run g125-03 on its own extraction, within its limit of 0.5 ns. The mean
insertion of ``clk`` is 0.16 ns later at the slow corner than release 1.0's (2.881 ns), so balance the chip's
tree to the new figure. The worst clock slew at a register is 48.5 ps at the typical corner.

Port timing
~~~~~~~~~~~

The table compares the release 1.2 timing views with those of release 1.1 at each corner
(``build/handoff/1.2/corner_detector_CORNER.lib`` against ``views/corner_detector_CORNER.lib``), as the
release 1.1 table above does, release 1.2 minus release 1.1. ``make handoff HANDOFF_RELEASE=1.2`` writes
the full list, arc by arc, to ``build/handoff_checks/1.2/release_changes.txt``.

================= =================== ========== ================ ================ ================
Ports             Arc                 Arcs moved Slow (ns)        Typical (ns)     Fast (ns)
================= =================== ========== ================ ================ ================
``axi_phase``     hold                2 of 2     +0.387 to +0.422 +0.260 to +0.277 +0.188 to +0.193
``axi_phase``     setup               2 of 2     -0.471 to -0.432 -0.306 to -0.287 -0.212 to -0.207
``axi_rst_n``     setup               2 of 2     -2.996 to -2.208 -1.548 to -1.093 -0.826 to -0.547
``clk``           max clock tree path 2 of 2     -0.449 to -0.285 -0.242 to -0.137 -0.130 to -0.059
``clk``           min clock tree path 2 of 2     +0.117 to +0.142 +0.021 to +0.036 +0.013
``clk``           min pulse width     2 of 2     -0.188           -0.123 to -0.043 -0.088 to -0.067
``clk``           minimum period      2 of 2     -0.318           under 1%         +0.176
``rst_n``         setup               2 of 2     -0.427 to -0.136 -0.038 to +0.219 +0.107 to +0.274
``s_axi_araddr``  hold                12 of 12   +0.697 to +1.680 +0.393 to +0.994 +0.232 to +0.581
``s_axi_araddr``  setup               12 of 12   -4.853 to -3.991 -2.713 to -2.215 -1.588 to -1.286
``s_axi_arready`` clock to output     4 of 4     -0.060 to -0.047 -0.049 to -0.041 -0.033
``s_axi_arready`` output slew         4 of 4     -0.008 to -0.005 -0.009 to -0.006 -0.010 to -0.008
``s_axi_arvalid`` hold                2 of 2     +0.370 to +0.431 +0.242 to +0.253 +0.164 to +0.192
``s_axi_arvalid`` setup               2 of 2     -1.505 to -1.083 -0.800 to -0.610 -0.430 to -0.360
``s_axi_awaddr``  hold                12 of 12   +0.135 to +0.832 +0.092 to +0.498 +0.071 to +0.335
``s_axi_awaddr``  setup               12 of 12   -1.394 to -0.578 -0.756 to -0.297 -0.397 to -0.136
``s_axi_awready`` clock to output     4 of 4     -0.396 to -0.365 -0.218 to -0.190 -0.115 to -0.105
``s_axi_awready`` output slew         4 of 4     +0.008 to +0.011 +0.010 to +0.014 +0.013 to +0.017
``s_axi_awvalid`` hold                2 of 2     +0.060           +0.025 to +0.036 +0.017 to +0.034
``s_axi_awvalid`` setup               2 of 2     -1.705 to -1.032 -0.923 to -0.574 -0.512 to -0.347
``s_axi_bready``  hold                2 of 2     +0.128 to +0.139 +0.078 to +0.089 +0.059 to +0.063
``s_axi_bready``  setup               2 of 2     -0.179           -0.110 to -0.104 -0.072 to -0.070
``s_axi_bresp``   clock to output     4 of 4     -0.226 to -0.216 -0.129 to -0.124 -0.065 to -0.063
``s_axi_bresp``   output slew         4 of 4     +0.007 to +0.009 +0.005           +0.004 to +0.006
``s_axi_bvalid``  clock to output     4 of 4     +0.374 to +0.512 +0.181 to +0.275 +0.099 to +0.148
``s_axi_bvalid``  output slew         4 of 4     -0.030 to +0.019 -0.036 to -0.025 -0.041 to -0.031
``s_axi_rdata``   clock to output     102 of 128 -1.299 to +0.111 -0.801 to +0.057 -0.501 to +0.038
``s_axi_rdata``   output slew         126 of 128 -0.926 to +0.032 -0.593 to +0.038 -0.374 to +0.044
``s_axi_rready``  hold                2 of 2     +0.246 to +0.309 +0.143 to +0.178 +0.091 to +0.113
``s_axi_rready``  setup               2 of 2     -0.328 to -0.268 -0.193 to -0.153 -0.122 to -0.096
``s_axi_rresp``   clock to output     4 of 4     -0.638 to -0.542 -0.365 to -0.297 -0.202 to -0.170
``s_axi_rresp``   output slew         4 of 4     +0.033 to +0.039 +0.036 to +0.050 +0.048 to +0.061
``s_axi_rvalid``  clock to output     4 of 4     -0.522 to -0.405 -0.288 to -0.205 -0.149 to -0.111
``s_axi_rvalid``  output slew         4 of 4     -0.029 to -0.024 -0.017 to -0.014 -0.009 to -0.008
``s_axi_wdata``   hold                29 of 32   -0.106 to +0.219 -0.056 to +0.170 -0.048 to +0.144
``s_axi_wdata``   setup               29 of 32   -0.288 to +0.096 -0.222 to +0.051 -0.183 to +0.037
``s_axi_wready``  clock to output     4 of 4     +0.101 to +0.105 -0.037 to +0.037 -0.037 to -0.036
``s_axi_wready``  output slew         4 of 4     +0.011 to +0.016 -0.007 to +0.009 -0.007 to +0.005
``s_axi_wstrb``   hold                3 of 4     -0.121 to +0.149 -0.075 to +0.092 -0.041 to +0.063
``s_axi_wstrb``   setup               4 of 4     -0.126 to +0.164 -0.080 to +0.099 -0.054 to +0.057
``s_axi_wvalid``  hold                2 of 2     +0.275 to +0.285 +0.167 to +0.172 +0.114 to +0.117
``s_axi_wvalid``  setup               2 of 2     -1.716 to -1.034 -0.920 to -0.565 -0.507 to -0.304
``scan_en``       hold                2 of 2     +0.226 to +0.256 +0.140 to +0.161 +0.113 to +0.116
``scan_en``       setup               2 of 2     -0.660 to +0.532 -0.613 to +0.369 -0.362 to +0.154
``scan_in``       hold                38 of 40   -0.374 to +1.507 -0.205 to +0.917 -0.107 to +0.556
``scan_in``       setup               38 of 40   -1.664 to +0.419 -1.012 to +0.228 -0.613 to +0.120
``scan_out``      clock to output     80 of 80   -1.196 to +0.829 -0.701 to +0.529 -0.384 to +0.322
``scan_out``      output slew         72 of 80   -0.888 to +1.752 -0.525 to +1.081 -0.285 to +0.607
``score_data``    clock to output     244 of 256 -0.719 to +1.133 -0.461 to +0.688 -0.296 to +0.399
``score_data``    output slew         236 of 256 -0.929 to +1.844 -0.595 to +1.186 -0.378 to +0.756
``score_ready``   hold                2 of 2     -0.138 to -0.116 -0.063 to -0.048 -0.028 to -0.015
``score_ready``   setup               2 of 2     -0.736 to -0.421 -0.444 to -0.276 -0.278 to -0.163
``score_valid``   clock to output     4 of 4     -0.747 to -0.719 -0.436 to -0.420 -0.273 to -0.272
``score_valid``   output slew         4 of 4     +0.136 to +0.181 +0.193 to +0.257 +0.278 to +0.339
``test_mode``     hold                2 of 2     under 1%         under 1%         -0.009 to -0.008
``test_mode``     setup               2 of 2     -3.071 to -2.484 -1.283 to -1.234 -0.476 to -0.416
================= =================== ========== ================ ================ ================

The largest moves are again on the AXI read address, whose setup falls by up to 4.9 ns at the slow corner,
and on ``axi_rst_n`` and ``test_mode``. ``score_valid``'s clock-to-output falls by 0.75 ns. Pin capacitances
moved by more than 1% on 27 port groups; the largest rise is 0.188 pF on ``score_valid``, whose port buffer
now stands 1.37 mm from the pin, beside the egress register, and drives the wire to the pin.

Flat timing of the hand-off's own netlists and parasitics, without derates, gives the worst slack of each
group in ``func`` (``build/handoff_checks/1.1/flat/`` and ``build/handoff_checks/1.2/flat/``):

=============================== ================ ================ ================ ================
Ports                           Setup, slow,     Setup, slow,     Hold, fast,      Hold, fast,
                                release 1.1      release 1.2      release 1.1      release 1.2
=============================== ================ ================ ================ ================
``score_data``, ``score_valid`` 2.915 ns         2.736 ns         0.437 ns         0.386 ns
``score_ready``, ``axi_phase``  2.390 ns         2.118 ns         0.363 ns         0.201 ns
AXI outputs                     7.738 ns         6.419 ns         0.258 ns         0.256 ns
AXI inputs                      1.985 ns         5.126 ns         0.246 ns         0.229 ns
``scan_out``                    2.882 ns         2.552 ns         0.507 ns         0.511 ns
``scan_in``                     2.547 ns         2.202 ns         0.229 ns         0.183 ns
=============================== ================ ================ ================ ================

Release 1.2's slacks are at 8.0 and 16.0 ns, release 1.1's at 8.695 and 17.39 ns. The clock arrival that the
AXI budgets count from, at their reference register, is 3.067 ns at the slow corner (3.134 ns in release
1.1), and that of the ``clk`` budgets 2.925 ns (2.877 ns). The release 1.2 timing model reads slacks up to
0.343 ns below this flat timing at the slow corner and never more than 0.002 ns above it
(``build/handoff/1.2/MANIFEST.rst``).

Sign-off's own timing of run g125-03 in ``func``, with the partitions by their views: setup +0.308 ns at
the slow corner and hold +0.048 ns at the fast corner over the block; flat timing of both levels
(``make grade-flat-timing``) gives +0.307 ns and +0.046 ns, and +1.07 ns and +0.25 ns on the paths through
the partitions' pins.

Release 1.3: the 125 MHz grade with spare cells
-----------------------------------------------

Release 1.3 is the production base of the 125 MHz grade: the function, clocks, budgets and register map of
release 1.2, with both levels laid out again and spare cells spread over their rows, so that a later fix of a
few gates and register bits can be made in metal and via layers alone. For your chip it replaces release 1.2
as it stands, except for the test interface: the spare flops lengthen the scan chains. The partition and the
top both have new layouts and new views (``views/1.3``). The figures come from the sign-off runs r13-strip-02
and r13-top-16 and ``make handoff HANDOFF_RELEASE=1.3`` on those layouts (``runs/release_1_3_layout.rst``).

Your side sees these changes:

* The scan chains are longer, as below. Patterns for release 1.2 shift short by these lengths.
* The port timing moved, as the table below gives. No pin, register or arc was added or removed.
* The pins, pin order, outline, obstructions and supply pins are those of release 1.2.

Scan chains
~~~~~~~~~~~

======== ========================== ===================== ===================== ==========
Bits     Chain                      Release 1.2 (cells)   Release 1.3 (cells)   Difference
======== ========================== ===================== ===================== ==========
0 to 15  partition k, chain j on    747 each              764, 765, 764, 765    +17, +18
         bit 4k + j                                       (j = 0 to 3)
16 to 19 top                        808, 808, 808, 809    828, 828, 828, 829    +20 each
======== ========================== ===================== ===================== ==========

``make handoff HANDOFF_RELEASE=1.3`` traces every chain of both levels in the hand-off netlists of both
releases and writes these lengths to ``build/handoff_checks/1.3/scan_chains.txt``; the read-back check fails
where a chain breaks or changes its ports. The spare flops are ordinary chain members: each shifts like any
other scan cell and captures 0 in capture mode, since its D is tied low.

Pins and outline
~~~~~~~~~~~~~~~~

``make handoff HANDOFF_RELEASE=1.3`` compares the top's abstract with release 1.2's
(``build/handoff/1.3/corner_detector.lef`` against ``views/1.2/corner_detector.lef``): the size, class,
pins, directions, pin shapes and obstructions are the same. The antenna figures differ on 203 pins.

Clock
~~~~~

================ ========== ================= ================ ===========================
Clock            Corner     Mean insertion    Port registers   Farthest port register
                                                               from the mean
================ ========== ================= ================ ===========================
``clk``          slow       3.146 ns          71               0.061 ns
``clk``          typical    2.042 ns          71               0.075 ns
``clk``          fast       1.416 ns          71               0.073 ns
``axi_clk``      slow       3.214 ns          72               0.028 ns
``axi_clk``      typical    2.035 ns          72               0.014 ns
``axi_clk``      fast       1.378 ns          72               0.019 ns
================ ========== ================= ================ ===========================

These are sign-off's figures of run r13-top-16. The mean insertion of ``clk`` is 0.107 ns later at the slow
corner than release 1.2's (3.039 ns), so balance the chip's tree to the new figure. The worst clock slew at a
register is 47.2 ps at the typical corner.

Port timing
~~~~~~~~~~~

The table compares the release 1.3 timing views with those of release 1.2 at each corner, release 1.3 minus
release 1.2. ``build/handoff_checks/1.3/release_changes.txt`` has the full list, arc by arc.

================= =================== ========== ================ ================ ================
Ports             Arc                 Arcs moved Slow (ns)        Typical (ns)     Fast (ns)
================= =================== ========== ================ ================ ================
``axi_phase``     hold                2 of 2     -0.268 to -0.232 -0.164 to -0.147 -0.103 to -0.098
``axi_phase``     setup               2 of 2     +0.270 to +0.310 +0.172 to +0.191 +0.117 to +0.122
``axi_rst_n``     setup               2 of 2     -1.605 to -1.486 -0.990 to -0.883 -0.604 to -0.550
``clk``           max clock tree path 2 of 2     +0.186 to +0.195 +0.129 to +0.130 +0.084 to +0.095
``clk``           min clock tree path 2 of 2     under 1%         +0.036 to +0.088 +0.067 to +0.078
``clk``           min pulse width     2 of 2     +0.022 to +0.030 +0.030           +0.008 to +0.028
``clk``           minimum period      2 of 2     under 1%         -0.089           -0.118
``rst_n``         setup               2 of 2     -0.546 to -0.380 -0.540 to -0.327 -0.494 to -0.290
``s_axi_araddr``  hold                11 of 12   -0.242 to +0.108 -0.163 to +0.082 -0.116 to +0.074
``s_axi_araddr``  setup               12 of 12   -0.613 to -0.016 -0.354 to -0.035 -0.200 to -0.021
``s_axi_arready`` clock to output     4 of 4     -0.092 to -0.085 -0.059 to -0.053 -0.041
``s_axi_arready`` output slew         4 of 4     -0.002 to +0.002 -0.001 to +0.002 +0.001 to +0.002
``s_axi_arvalid`` hold                2 of 2     +0.130 to +0.199 +0.084 to +0.112 +0.047 to +0.066
``s_axi_arvalid`` setup               2 of 2     -0.180 to -0.100 -0.106 to -0.064 -0.066 to -0.041
``s_axi_awaddr``  hold                12 of 12   -0.111 to +0.392 -0.064 to +0.234 -0.058 to +0.137
``s_axi_awaddr``  setup               12 of 12   -0.636 to +0.228 -0.378 to +0.150 -0.226 to +0.085
``s_axi_awready`` clock to output     4 of 4     +0.333 to +0.453 +0.150 to +0.234 +0.066 to +0.110
``s_axi_awready`` output slew         4 of 4     -0.017 to +0.012 -0.021 to -0.015 -0.024 to -0.018
``s_axi_awvalid`` hold                2 of 2     +0.249 to +0.289 +0.149 to +0.155 +0.081 to +0.097
``s_axi_awvalid`` setup               2 of 2     +0.251 to +0.401 +0.154 to +0.249 +0.094 to +0.156
``s_axi_bready``  hold                2 of 2     +0.155 to +0.156 +0.086 to +0.091 +0.044 to +0.046
``s_axi_bready``  setup               2 of 2     -0.098 to -0.090 -0.058 to -0.046 -0.029 to -0.023
``s_axi_bresp``   clock to output     4 of 4     +0.245 to +0.251 +0.143 to +0.150 +0.081 to +0.083
``s_axi_bresp``   output slew         4 of 4     -0.014 to +0.027 +0.024 to +0.033 +0.031 to +0.040
``s_axi_bvalid``  clock to output     4 of 4     -0.572 to -0.467 -0.315 to -0.240 -0.174 to -0.141
``s_axi_bvalid``  output slew         4 of 4     -0.026 to -0.018 -0.015 to -0.010 -0.008
``s_axi_rdata``   clock to output     116 of 128 -0.046 to +1.649 +0.025 to +1.033 +0.017 to +0.646
``s_axi_rdata``   output slew         104 of 128 -0.062 to +1.831 -0.082 to +1.173 -0.103 to +0.728
``s_axi_rready``  hold                2 of 2     -0.079 to -0.022 -0.039           -0.023
``s_axi_rready``  setup               2 of 2     +0.097 to +0.156 +0.045 to +0.084 +0.024 to +0.048
``s_axi_rresp``   clock to output     4 of 4     +0.336 to +0.371 +0.186 to +0.210 +0.107 to +0.118
``s_axi_rresp``   output slew         4 of 4     -0.009 to -0.007 -0.009 to -0.007 -0.011 to -0.009
``s_axi_rvalid``  clock to output     4 of 4     +0.426 to +0.497 +0.225 to +0.280 +0.129 to +0.157
``s_axi_rvalid``  output slew         4 of 4     +0.016 to +0.020 +0.010 to +0.012 +0.006 to +0.007
``s_axi_wdata``   hold                32 of 32   -0.126 to +0.276 -0.142 to +0.176 -0.133 to +0.150
``s_axi_wdata``   setup               32 of 32   -0.312 to -0.078 -0.187 to +0.142 -0.162 to +0.144
``s_axi_wready``  clock to output     4 of 4     -0.186 to -0.154 -0.111 to -0.093 -0.072 to -0.065
``s_axi_wready``  output slew         4 of 4     +0.006 to +0.007 +0.004 to +0.007 +0.005 to +0.007
``s_axi_wstrb``   hold                4 of 4     +0.194 to +0.389 +0.110 to +0.231 +0.065 to +0.141
``s_axi_wstrb``   setup               4 of 4     -0.272 to -0.143 -0.158 to -0.084 -0.097 to -0.052
``s_axi_wvalid``  hold                2 of 2     +0.250 to +0.255 +0.146 to +0.152 +0.086 to +0.087
``s_axi_wvalid``  setup               2 of 2     +0.125 to +0.282 +0.071 to +0.173 +0.040 to +0.106
``scan_en``       hold                2 of 2     -0.559 to -0.511 -0.309 to -0.274 -0.168 to -0.159
``scan_en``       setup               2 of 2     +3.577 to +5.693 +2.292 to +4.052 +1.722 to +2.664
``scan_in``       hold                40 of 40   -0.272 to +1.084 -0.153 to +0.721 -0.078 to +0.425
``scan_in``       setup               40 of 40   -1.139 to +0.381 -0.750 to +0.218 -0.449 to +0.115
``scan_out``      clock to output     80 of 80   -0.696 to +2.548 -0.425 to +1.489 -0.242 to +0.811
``scan_out``      output slew         76 of 80   -0.924 to +1.754 -0.577 to +1.023 -0.349 to +0.558
``score_data``    clock to output     250 of 256 -0.551 to +2.071 -0.308 to +1.278 -0.146 to +0.800
``score_data``    output slew         227 of 256 -0.923 to +1.810 -0.593 to +1.118 -0.377 to +0.656
``score_ready``   hold                2 of 2     +0.102 to +0.162 +0.084 to +0.113 +0.075 to +0.088
``score_ready``   setup               2 of 2     -0.145 to +0.188 -0.057 to +0.117 -0.023 to +0.078
``score_valid``   clock to output     4 of 4     +0.426 to +0.485 +0.266 to +0.301 +0.180 to +0.204
``score_valid``   output slew         4 of 4     -0.209 to -0.160 -0.289 to -0.215 -0.374 to -0.305
``test_mode``     hold                2 of 2     +0.571           +0.354 to +0.357 +0.248 to +0.255
``test_mode``     setup               2 of 2     -0.496 to +0.117 -0.160 to -0.091 -0.203 to -0.119
================= =================== ========== ================ ================ ================

``score_valid``'s port buffer now stands at its pin, so its pin capacitance falls by 0.212 pF and its output
slew by 0.16 to 0.21 ns at the slow corner, while its clock-to-output rises by 0.43 to 0.49 ns, which now
includes the wire from the egress register to the buffer. Flat timing of the hand-off's own netlists and
parasitics, without derates, gives the worst slack of each group in ``func``
(``build/handoff_checks/1.3/flat/``):

=============================== ================ ================ ================ ================
Ports                           Setup, slow,     Setup, slow,     Hold, fast,      Hold, fast,
                                release 1.2      release 1.3      release 1.2      release 1.3
=============================== ================ ================ ================ ================
``score_data``, ``score_valid`` 2.736 ns         2.438 ns         0.386 ns         0.324 ns
``score_ready``, ``axi_phase``  2.118 ns         2.104 ns         0.201 ns         0.355 ns
AXI outputs                     6.419 ns         6.559 ns         0.256 ns         0.236 ns
AXI inputs                      5.126 ns         5.184 ns         0.229 ns         0.199 ns
``scan_out``                    2.552 ns         2.457 ns         0.511 ns         0.536 ns
``scan_in``                     2.202 ns         2.006 ns         0.183 ns         0.262 ns
=============================== ================ ================ ================ ================

The clock arrival that the AXI budgets count from, at their reference register, is 3.214 ns at the slow
corner (3.067 ns in release 1.2), and that of the ``clk`` budgets 3.147 ns (2.925 ns). The release 1.3
timing model reads slacks up to 0.382 ns below this flat timing at the slow corner and never more than
0.002 ns above it (``build/handoff/1.3/MANIFEST.rst``). Sign-off's own timing of run r13-top-16 in ``func``:
setup +0.341 ns at the slow corner and hold +0.086 ns; flat timing of both levels (``make r13-flat-timing``)
gives +0.340 ns and +0.054 ns.

Spare cells
~~~~~~~~~~~

Each cluster holds two ``sg13g2_sdfrbpq_1`` behind their own ``sg13g2_slgcp_1``, two each of
``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_2``, one each of ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1`` and ``sg13g2_buf_4``, and the ``sg13g2_tielo``
and ``sg13g2_tiehi`` that hold their inputs (``doc/plan.rst``, Release 1.3). A cluster's cells are
``spare_<area>_c<column>_r<row>_<role>``, with the roles ``ff0``, ``ff1``, ``cg``, ``nand2_0``,
``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``, ``inv_1``, ``a21oi``, ``o21ai``, ``xor2``, ``mux2``,
``buf``, ``tielo`` and ``tiehi``, and its tie nets ``<cluster>_lo`` and ``<cluster>_hi``. Cluster centres,
in each level's own coordinates:

========== ========= ================== ==========================================================
Level      Area      Centre y (um)      Centre x (um), columns from 0
========== ========= ================== ==========================================================
partition  ``s``     132.30             67.9 + 121.95 k, k = 0 to 8
partition  ``se``    359.10, 563.22     877.2 and 1,028.9, rows 0 and 1
partition  ``m``     763.56, 963.90     98.2, 281.0, 463.9, 647.3, 830.2, 1,013.0, rows 0 and 1
partition  ``ne``    1,168.02, 1,372.14 877.2 and 1,028.9, rows 0 and 1
partition  ``n``     1,564.92           98.2, 281.0, 463.9, 647.3, 830.2, 1,013.0
top        ``s``     52.92              137.5 + 255.3 k, k = 0 to 17
top        ``n``     1,837.08           125.0 + 229.75 k, k = 0 to 19
top        ``n``     1,995.84           1,503.6 (column 6) and 3,111.6 (column 13), row 1
========== ========= ================== ==========================================================

Every row site of a partition and of the top's bands lies within 150 um of a cluster (137.2 and 138.6 um at
most); the channels and side gaps have none. The placement reports of both levels list every cluster
(``build/corner_strip_1_3/spares.txt``, ``build/corner_detector_1_3/reports/spares.txt``).

To make a metal-only change with them:

* Choose the clusters nearest the logic to change. Cut the tie of each input that the change drives, connect
  the gate's output, and leave unused gates as they are.
* To use a register bit, take one of the cluster's two flops. Connect its D in place of the low tie, and
  move its reset from the high tie to the synchronized reset (at the top the output of ``u_core_reset``, in a
  partition its ``rst_n``). Where
  the bit needs an enable, drive the cluster gate's ``GATE`` in place of the high tie; the second flop then
  shares that enable. The flop stays on its chain, so the chains keep their lengths and order.
* The flops are on ``clk``. A change on ``axi_clk`` moves a cluster gate's clock input in metal to a leaf of
  the ``axi_clk`` tree, as release 1.4 did for CTRL.
* Route the change in the metal layers only, and run the whole sign-off of the release's configuration on the
  result.

Release 1.4: corners-only output
--------------------------------

Release 1.4 adds the register CTRL at 0x14, whose bit 0, CORNERS_ONLY, drops words without the corner flag
where they enter the egress (``doc/interface.rst``, Corners-only output). It is made in metal on release
1.3's routed top: the cells, their places, the pins, the outline, the partitions and the four upper masks are
release 1.3's, and only Metal2 to Metal5 and Via1 to Via4 differ. The partition is release 1.3's, views and
GDS alike. The top has new timing views (``views/1.4``); its abstract is byte for byte release 1.3's. The
figures come from sign-off run r14-01 and ``make handoff HANDOFF_RELEASE=1.4`` on that layout
(``runs/release_1_4_layout.rst``).

Your side sees these changes:

* A write to 0x14 now answers OKAY and, with bit 0 set, turns on corners-only output. Release 1.3 ignored
  it and answered SLVERR. Software written for release 1.3 that writes 0x14, for example to probe an
  unmapped address, must be changed before it runs on release 1.4. Addresses from 0x18 up stay unmapped.
* With CTRL at 0, the block behaves as release 1.3, at the same rate and latency.
* The port timing moved, as the table below gives. No pin, register or arc was added or removed.
* The scan chains keep their lengths and order (partition chains 764 and 765 cells, top chains 828 and 829).

Register and clock
~~~~~~~~~~~~~~~~~~

CTRL is the first flop of the spare cluster ``spare_s_c07_r00``. The cluster's clock gate was moved in
metal from its ``clk`` leaf to the leaf net ``clknet_leaf_8__00631_`` of the ``axi_clk`` tree, so CTRL is an
``axi_clk`` register, enabled by its write select or the register reset, and reset through D from the
synchronized register reset. The cluster's second flop, ``spare_s_c07_r00_ff1``, moved to ``axi_clk`` with it.
It stays tied, still on its chain, and is left for a later change on ``axi_clk``.

The filter and the EVENTS step are timed as ordinary data on ``clk``. Sign-off's worst slack of each changed
register or gate input, in ``func``:

==================================== ============================ =============== ===============
Input                                Worst path from              Setup, slow     Hold, fast
==================================== ============================ =============== ===============
egress output gate enable            ``u_merge.head_strip[1]``    +0.976 ns       +0.608 ns
egress holding gate enable           ``u_merge.head_strip[1]``    +1.397 ns       +0.549 ns
``score_valid``, holding valid D     ``u_merge.head_strip[1]``    +1.812 ns       +0.201 ns
EVENTS gate enable and bit 0 D       ``score_ready``              +1.022 ns       +0.292 ns
CTRL gate enable                     ``s_axi_awvalid``            +3.933 ns       +0.223 ns
CTRL D                               ``s_axi_wdata[0]``           +6.579 ns       +0.138 ns
read data bit 0, read and write      ``s_axi_araddr[3]``,         +3.649 ns       +0.192 ns
response                             ``s_axi_awvalid``
==================================== ============================ =============== ===============

Before the spares were chosen, the nets that the change taps were timed on release 1.3's sign-off
parasitics. The corner flag reached the egress with +2.659 ns at the slow corner and the hand-over signal
with +2.700 ns (``build/corner_detector_1_4/reports/tap_timing_slow.txt``).

Spares used
~~~~~~~~~~~

The change takes 42 spare cells into use, 40 gates (9 of them buffers) and the flop and clock gate of
``spare_s_c07_r00``, all in the top's south band, and leaves the partitions' spares and the top's north band
untouched. ``build/corner_detector_1_4/reports/spare_choices.txt`` gives each choice,
and ``make r14-spare-check`` checks that the used ones are driven and read and the rest tied and open.

=================== ==================================================== ==========
Cluster             Used                                                 Gates left
=================== ==================================================== ==========
``spare_s_c03_r00`` ``buf``                                              10
``spare_s_c04_r00`` ``buf``, ``inv_1``, ``nand2_1``, ``nor2_0``,          6
                    ``nor2_1``
``spare_s_c05_r00`` ``buf``, ``inv_0``, ``inv_1``, ``nand2_0``,           4
                    ``nand2_1``, ``nor2_0``, ``nor2_1``
``spare_s_c06_r00`` ``a21oi``, ``buf``, ``inv_0``, ``nor2_0``             7
``spare_s_c07_r00`` ``buf``, ``cg``, ``ff0``, ``inv_0``, ``nand2_0``,     7
                    ``nand2_1``
``spare_s_c08_r00`` ``buf``, ``inv_0``, ``inv_1``, ``nand2_0``,           3
                    ``nand2_1``, ``nor2_0``, ``nor2_1``, ``o21ai``
``spare_s_c09_r00`` ``buf``, ``inv_0``, ``nand2_0``, ``nand2_1``,         5
                    ``nor2_0``, ``o21ai``
``spare_s_c10_r00`` ``buf``                                              10
``spare_s_c11_r00`` ``buf``, ``inv_1``, ``nand2_0``, ``o21ai``            7
=================== ==================================================== ==========

The other 31 clusters are as release 1.3 left them. Nine of the 18 south clusters have given up their buffer,
so a later change in the south band between x = 900 and 2,950 um has no spare ``sg13g2_buf_4`` there.

Masks
~~~~~

``make handoff HANDOFF_RELEASE=1.4`` compares the two tops' GDS layer by layer (``views/1.4/mask_list.txt``,
written by ``flow/lib/gds_xor.py``). Every cell below the top is release 1.3's, the cells placed in the top
are the same, and only these layers differ:

========= ================ =============== ===============
Layer     GDS              XOR polygons    XOR area (um2)
========= ================ =============== ===============
Metal2    10/0             383             123.6
Via1      19/0             210             4.8
Via2      29/0             358             12.1
Metal3    30/0             277             452.9
Via3      49/0             235             8.5
Metal4    50/0             345             372.9
Via4      66/0             458             16.5
Metal5    67/0             211             2,886.5
========= ================ =============== ===============

Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer are release 1.3's, so their masks are
reused. The partition's GDS is release 1.3's byte for byte.

Port timing
~~~~~~~~~~~

The table lists the arcs of the release 1.4 timing views that moved by more than 0.2 ns from release 1.3's at
the slow corner (``build/handoff_checks/1.4/release_changes.txt`` has every arc). The AXI inputs reach the
new CTRL decode, so their setup grows, and the axi_clk registers are clocked about 0.11 ns later, since the
new wires in the south band load the register clock's tree. Every other arc moved by less than 0.2 ns at the
slow corner.

================= =================== ========== ================ ================ ================
Ports             Arc                 Arcs moved Slow (ns)        Typical (ns)     Fast (ns)
================= =================== ========== ================ ================ ================
``axi_rst_n``     setup               2 of 2     +1.029 to +1.459 +0.556 to +0.837 +0.332 to +0.469
``s_axi_awvalid`` setup               2 of 2     +1.883 to +1.954 +1.059 to +1.098 +0.609 to +0.633
``s_axi_wvalid``  setup               2 of 2     +1.883 to +1.954 +1.059 to +1.098 +0.609 to +0.633
``s_axi_awaddr``  setup               12 of 12   +0.825 to +1.834 +0.431 to +1.039 +0.241 to +0.607
``s_axi_araddr``  setup               12 of 12   +0.030 to +0.726 +0.020 to +0.375 +0.013 to +0.202
``score_ready``   setup               2 of 2     +0.565 to +0.755 +0.320 to +0.391 +0.175 to +0.212
``s_axi_wdata``   setup               32 of 32   -0.097 to +0.298 -0.058 to +0.118 -0.033 to +0.043
``s_axi_bresp``   clock to output     4 of 4     +0.231 to +0.254 +0.130 to +0.147 +0.076 to +0.084
================= =================== ========== ================ ================ ================

The AXI inputs keep their budget of 7.8 ns: the worst of them, ``s_axi_awvalid`` into CTRL's gate enable,
has 3.933 ns of slack at the slow corner in sign-off's timing of the whole top.

Release 1.4.1: four faults mended
---------------------------------

Release 1.4.1 is release 1.4 with four faults mended that every earlier release shows at its ports
(``doc/interface.rst``, Resets and Event output), laid out again at both levels. For your chip it replaces
release 1.4 as it stands, except for the partitions' scan chains and the timing views. The partition and the
top both have new layouts and new views (``views/1.4.1``). The figures come from the sign-off runs of
r141-strip-02 and r141-top-13 and ``make handoff HANDOFF_RELEASE=1.4.1`` on those layouts
(``runs/release_1_4_1_layout.rst``).

Your side sees these changes:

* ``event_ready`` falls just after the second core edge at which ``rst_n`` is sampled low, one edge earlier
  than before, so no event transfer completes once the ingress is in reset. Your readout macro sees no other
  change.
* ``s_axi_bvalid`` and ``s_axi_rvalid`` fall as soon as ``axi_rst_n`` falls, without a clock edge, and stay low
  while it is low. They rise again only at an ``axi_clk`` edge, as before. A manager held in the same reset
  sees no response during it.
* With events in bursts on the strips' edge columns, the block now keeps the rate of any other column
  pattern, with the strips taking their bursts in turn (``doc/interface.rst``, Event output).
* The partitions' scan chains are longer, as below. The top's chains and every pin, the pin order, the
  outline and the register map are release 1.4's.
* The port timing moved, as the table below gives.

Scan chains
~~~~~~~~~~~

======== ========================== ===================== ===================== ==========
Bits     Chain                      Release 1.4 (cells)   Release 1.4.1 (cells) Difference
======== ========================== ===================== ===================== ==========
0 to 15  partition k, chain j on    764, 765, 764, 765    898, 898, 898, 899    +134
         bit 4k + j                 (j = 0 to 3)          (j = 0 to 3)
16 to 19 top                        828, 828, 828, 829    828, 829, 828, 829    0 or +1
======== ========================== ===================== ===================== ==========

The new flops are the partition's halo update queues. ``make handoff HANDOFF_RELEASE=1.4.1`` traces every chain
of both levels in the hand-off netlists against release 1.3's, whose chains release 1.4 kept, and writes the
lengths to ``build/handoff_checks/1.4.1/scan_chains.txt``.

Pins, outline and clock
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff HANDOFF_RELEASE=1.4.1`` compares the top's abstract with release 1.4's: the size, class, pins,
directions, pin shapes and obstructions are the same, and the antenna figures differ on 201 pins. The top's
clock report gives the partitions' registers 0.010 to 0.053 ns before the port registers' mean at the slow
corner and the port registers a spread of 0.338 ns (``make r141-clock TOP_CLOCK_STAGE=7_eco``). The timing
view's clock tree path grew by 0.244 to 0.267 ns at the slow corner, so balance the chip's tree to the new
figure.

Port timing
~~~~~~~~~~~

The table lists the arcs of the release 1.4.1 timing views that moved by more than 0.5 ns from release 1.4's
at the slow corner (``build/handoff_checks/1.4.1/release_changes.txt`` has every arc at every corner). The AXI
inputs no longer pass release 1.4's spare cells, so their setup arcs fall back. No pin, register or arc was
added or removed.

================= =================== ========== ================
Ports             Arc                 Arcs moved Slow (ns)
================= =================== ========== ================
``rst_n``         setup               2 of 2     -2.049 to -1.434
``axi_rst_n``     setup               2 of 2     -1.184 to -1.022
``s_axi_awvalid`` setup               2 of 2     -2.186 to -1.880
``s_axi_wvalid``  setup               2 of 2     -2.154 to -1.848
``s_axi_awaddr``  setup               12 of 12   -1.794 to -0.661
``test_mode``     setup               2 of 2     -1.397 to -1.129
``score_ready``   setup               2 of 2     -1.121 to -0.953
``score_valid``   clock to output     4 of 4     +0.709 to +0.736
``score_data``    clock to output     250 of 256 -0.753 to +1.866
``s_axi_rdata``   clock to output     118 of 128 -0.657 to +0.338
================= =================== ========== ================

The register reset pin now also clears ``s_axi_bvalid`` and ``s_axi_rvalid``. Flat timing with the clears'
arcs on gives the two ports 1.724 and 2.263 ns after the pin at the slow corner, within the reset pins' bound
of 4.0 ns, and every path through ``event_ready``'s clear, the macro's 1.5 ns setup among them, keeps
+0.230 ns (``make r141-flat-timing``).

Not checked
-----------

Both levels end in ``SIGNOFF PASS`` (strip-12, top-17, eco-10 for the release 1.1 top, g125-strip and g125-03 for
the two levels of release 1.2, r13-strip-02 and r13-top-16 for those of release 1.3, r14-01 for the release 1.4
top, and r141-strip-02 and r141-top-13 for both levels of release 1.4.1). The items below were not checked or rest
on models, and ``README.rst`` (Known weaknesses) carries them with their figures.

* The top's sign-off DRC runs the kit's main deck alone. Outside sign-off, the main deck on the top-13 layout
  flagged only off-grid pin shapes inside the kit's SRAM cells (``runs/top_13.rst``), and the kit's extra rules
  found no error on the whole GDS of top-17 in a run of 2.5 hours (``runs/top_17_drc_extra.rst``), nor on those of
  the release 1.1 top, eco-09 and eco-10, in 71 and 77 minutes (``runs/eco_09_drc_extra.rst``,
  ``runs/eco_10_drc_extra.rst``), nor on release 1.2's (g125-03, ``runs/grade_125_drc_extra.rst``), nor on release
  1.3's (r13-top-16, ``runs/release_1_3_drc_extra.rst``) or release 1.4's (r14-01,
  ``runs/release_1_4_drc_extra.rst``). The partition's runs keep the extra rules.
* DRC and LVS take the kit's SRAMs as black boxes, and LVS the readout macro, which has no transistors
  drawn. The scan flush takes both as empty boxes.
* The top's drop and power count each partition by the power of its own run, the SRAMs by their typical
  Liberty and the readout macro by its Liberty leakage, so they are estimates.
* Of the mutants that the bench leaves alive, top 95 and 105 are proved unobservable by ``make
  mutant-proofs`` and top 25 by ``make formal``. For top 14 only the condition that hides it is proved: no
  region SRAM reads the word that its write port writes at the same edge. The runs of the release 1.1 RTL
  (eco-10 and g125-03) draw the same mutants with numbers one higher (15, 26, 95, 105) and leave the same four
  alive.
* The reset pins' hold, ``scan_en`` and ``test_mode`` are not timed, and no capture mode is constrained.
* The top's Liberty model relates the AXI ports to ``clk``, not to ``axi_clk``, so a timing tool takes
  one core cycle for them. Your chip-level SDC must give these paths the two core cycles of the AXI clock,
  with a multicycle path of 2 for setup and 1 for hold, counted on ``clk`` (``-end`` from your AXI clock,
  ``-start`` to it), as the model check in ``tests/handoff/model_timing.tcl`` does.
* The model reads slacks up to 0.34 ns below flat timing at the slow corner and up to 0.14 ns below at the
  fast corner, and never more than 0.002 ns above it (``make handoff`` in the release run release-2, on the
  layouts of strip-12 and top-17, ``build/handoff/MANIFEST.rst``). The read-back allows up to
  0.5 ns of pessimism and 0.03 ns of optimism, and flat timing with the hand-off's netlists and parasitics
  remains the reference.
