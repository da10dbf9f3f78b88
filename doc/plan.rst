Design plan
===========

The corner detector is built in IHP SG13G2 for a 115 MHz core clock, as one top level and four copies of one
hardened partition. This document is the specification of its structure: units, pipelines, clocking, test
structures, floorplan and budgets. What is seen at the ports and registers is in ``interface.rst``, and the
review findings against this plan are in ``design_review.rst``.

Levels
------

========= ==================== ========================== ================ ==================================
Level     Module               Instances                  Cells (planned)  Memories
========= ==================== ========================== ================ ==================================
top       ``corner_detector``  1                          14,000           4 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
                                                                           (region store), ``event_readout``
partition ``corner_strip``     ``u_strip0`` to            15,000 each      4 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
                               ``u_strip3``, west to east                  (surface banks)
========= ==================== ========================== ================ ==================================

Kit cells are used only inside wrappers: ``region_ram`` and ``surface_ram`` for the memories, ``clock_gate`` for
``sg13g2_slgcp_1``, ``reset_sync`` and ``bit_sync`` for synchronizers. The partition's package
``corner_strip_pkg`` holds the sizing parameter ``SOBEL_POSITIONS`` (P), planned at 7. No instance overrides a
parameter.

Top level
---------

``event_ingress``
  Captures the macro's event in a register just south of the macro's keep-out. ``event_ready`` is a register.
  No logic lies between the macro's pins and these registers. Ready is withheld by credit: it is high only
  while the skid buffer ahead of dispatch can take every event already in the region-store pipeline plus one.

``region_store``
  300 regions of 32 x 32 pixels, 20 across and 15 down. Region-store SRAM k serves the 75 regions of strip k.
  Each region has a 4-bit head pointer and a wrap flag in registers. A memory word holds three 10-bit in-region
  addresses ({y mod 32, x mod 32}). Slot s of local region r is word 6r + (s mod 6), lane s div 6. Port A reads
  the head slot's word, and one cycle later port B writes the new address into that slot's lane under the bit
  mask. Consecutive slots of a region never share a word, so a read and a write never meet on one address. The
  slot read holds the evicted address once the region has wrapped. No SRAM clear is needed after reset, because
  the wrap flags start at 0.

``event_dispatch``
  The owner strip is x div 160, and the local column is x - 160 k + 4. The owner gets a job message with the
  event, its clear and its set. A clear or set in global columns 160k to 160k+3 (k above 0) is also sent to
  strip k-1, and one in columns 160k+156 to 160k+159 (k below 3) to strip k+1, as one update message. A clear
  and its set lie in one 32-column region, so at most one neighbour is involved. Dispatch is all or nothing: it
  loads the message registers of every target and writes the owner's strip number into the order FIFO in one
  cycle, once all target message registers are free and the FIFO has room.

``result_merge`` and ``event_egress``
  The order FIFO (64 entries of 2 bits) names the strip that holds the oldest event. The merge takes that strip's
  next result, adds the sequence number (a 7-bit count of delivered words, equal to the acceptance count because
  order is kept), and loads the egress register at the south pins.

``control_regs``
  AXI4-Lite slave on ``axi_clk`` with K, THRESHOLD and STATUS. K and THRESHOLD go to every partition as
  ``cfg_k`` and ``cfg_threshold``. The clock gate that makes ``axi_clk`` and its enable register sit here.

Partition
---------

Messages arrive on the north edge in global arrival order, because dispatch is atomic and each stream is in
order. A partition must keep that order for every set and clear that a window can see.

``strip_queue``
  Up to release 1.4, one in-order queue of 8 messages behind the input register, with a bypass when empty.
  From release 1.4.1, jobs wait in an in-order queue of 8 behind the head register, with the same bypass, and
  halo updates in a queue of 9 for each halo. Each update carries the count of earlier jobs that reach its
  halo (with their window or their own clear), and is written once those jobs have read the banks. A job that
  reaches a halo reads only after the earlier updates of that halo are written. Other pairs touch different
  pixels and neither sees the other, so their order is free. One message a cycle, the head job when the window
  stage is free and no earlier update of its halos waits, else a waiting update, enters the bank write FIFOs.

``surface_store``
  The strip and its halo as 8 x 8 tiles, 21 across (local columns 0 to 167) and 60 down. Tile (tx, ty) lives in
  bank {ty[0], tx[0] xor ty[1]} at word (ty div 2) x 11 + (tx div 2), with pixel (x mod 8, y mod 8) at bit
  8 (y mod 8) + (x mod 8). Any 9 x 9 patch lies in a 2 x 2 block of tiles, one from each bank, so one read of
  all four banks returns it. A set or a clear is one masked write of one bit. After reset every bank is
  written to 0 (512 cycles), and ``msg_ready`` stays low until this is done. The xor spreads the halo tile
  columns 0 and 20 over all four banks.

``patch_window``
  Cuts the 9 x 9 window from the 16 x 16 block. Rows outside 0 to 479 read as zero. Every set and clear that
  precedes the job in arrival order, and that was not yet in its bank at the edge where the banks were sampled,
  is merged into the window in arrival order. The list of pending writes is frozen, with its order, at that
  edge and carried to the merge, so writes issued between the read and the merge are not lost. The job's own
  clear and set are merged last, in that order. The window is then held as a snapshot, so that later updates
  never change it, and the queue keeps moving while the job waits for the Sobel stage.

``sobel_array``
  P Sobel positions per cycle over the 7 x 7 interior, ceil(49/P) issue cycles a job. At P = 7 one row of the
  interior a cycle.

``tensor_accumulator``
  Gaussian-weighted sums Sxx, Syy and Sxy, with the integer weights of ``interface.rst``.

``harris_score``
  det - K trace^2 on one shared two-stage multiplier, then the threshold compare. Results leave in job order
  through at least 6 result slots.

Bank schedule. A window read takes all four banks for one cycle and has priority. Writes wait in one FIFO a
bank (per-pixel order is kept, because a pixel always maps to one bank) and use the other cycles. The worst
case for one bank is a job whose own clear and set and both neighbours' halo copies land in it: one read and six
writes, which fill the 7 cycles of a job at P = 7 exactly (bench ``test=halo_bank``, at most 7.0 cycles a job).
The queue must then hand the bank FIFOs one message a cycle without losing a cycle of the job. Up to release
1.4 an update at the head of the queue took a cycle of its own, so a job behind it read late although the
window stage was free; from release 1.4.1 updates enter the FIFOs from their own queues in the cycles in which
the head job waits for the window stage.

Ordering rules
--------------

The message and window protocols were model-checked before their RTL was written (``models.rst``). Besides
the rules above, the models fixed these choices, which the RTL follows:

* A message leaves the strip queue only when every bank write FIFO that it writes has room for all its writes,
  counted before that edge's writes. A clear and a set may enter one FIFO at one edge, the clear first.
* A job's own clear and set enter the write FIFOs at its read edge and are not part of its own frozen list.
* Dispatch may load a message register at the edge where the partition takes the previous message from it, so
  a strip can take a message every cycle.
* No deadlock depends on the sizes of the order FIFO, the queues or the result slots. Their sizes are set by
  throughput alone.
* From release 1.4.1 a partition serves a job and an update out of arrival order only where the job's window
  and own writes do not reach the update's halo (``models.rst``, halo model).

Sizing
------

``SOBEL_POSITIONS`` (P) is 7. A partition starts a job every ceil(49/P) cycles, so P below 7 misses the
rate: P = 6 gives a job every 9 cycles, and four strips then sustain 4 x 115 / 9 = 51.1 Mevent/s, and P = 5
gives 46.0 Mevent/s, both below 65. P = 8 gives the same 7-cycle job as 7. P = 9 or 10 would start a job
every 6 or 5 cycles, but the worst bank pattern (a job's own clear and set and both neighbours' halo copies
in one bank) needs one read and six writes, which is 7 bank cycles. P above 8 therefore misses the bank
schedule, whatever its cell count.

The design is neither padded nor cut to meet the cell estimates. The planned size of each level, corrected
to the final runs, is:

============================= ============ ================== ================ ========================
Level                         Estimate     Synthesized cells  Placed cells     Run
============================= ============ ================== ================ ========================
Partition, each of four       15,000       18,080             21,817           strip-11
Top, partitions apart         14,000       9,130              16,970           top-14
Whole block, as placed        about 74,000 -                  104,238          strip-11, top-14
============================= ============ ================== ================ ========================

Synthesis counts logic cells and flip-flops before scan and repair. Placement adds the scan twins' muxes,
repair and port buffers, the clock tree, hold buffers and antenna diodes. At the top, 3,120 of the 9,130
cells are flip-flops of the pointer table, dispatch and ingress, and the long nets of the north band take
most of the repair buffers. The partition lies 1.2 times over its estimate after synthesis. The sign-off
limits set each level's cell ceiling at twice its estimate (30,000 and 28,000), since synthesis settings
alone move the count by half, and both levels pass that size check.

Latency
-------

Cycles count from the edge at which the macro's transfer completes (edge 0).

============================================================= ======== =======
Step                                                          Cycles   Edge
============================================================= ======== =======
region index and head pointer, SRAM address                   1        1
SRAM read, evicted entry registered at the SRAM pins          1        2
messages formed, order FIFO written                           1        3
wire to the partition's north edge, input register            1        4
queue bypass, tile addresses, banks sampled                   1        5
bank read, tiles registered at the bank pins                  1        6
tiles moved to the window logic                               1        7
window cut                                                    1        8
in-flight merge                                               1        9
Sobel and tensor sums (7 issue cycles at P = 7, 2 stages)     9        18
trace, det and K trace^2 on the shared multiplier             6        24
threshold compare, result register at the south edge          1        25
wire to the order merge                                       1        26
egress register at the south pins                             1        27
============================================================= ======== =======

The total is 20 + ceil(49/P). P of 5 or 6 gives 30 or 29 and leaves no room for a wire register, so P is from
7 to 10. P = 8 gives the same 7-cycle interval as 7 and is not used. The latency is measured on an isolated
event after the surface clear.

Throughput
----------

A partition starts a job every ceil(49/P) cycles. At P = 7 and with all four strips busy, the block takes
4 x 115 / 7 = 65.7 Mevent/s. With events in bursts of 8 per strip, the strips take turns at being the one that
holds dispatch back. A strip's queue then never runs empty as long as it holds one burst (8 jobs) plus the
job in the window stage and the job in the Sobel stage. Halo copies must not take those places. A burst on a
strip's edge columns sends its neighbour up to 8 updates. Each halo has a queue of 9 updates, one more than a
burst, because ``msg_ready`` cannot tell the next message's kind, and updates are written in the cycles that
jobs leave free (release 1.4.1; releases 1.0 to 1.4 keep jobs and updates in one queue of 8). With the strips
taking their bursts in one fixed order, they then keep one job every 7 cycles with the bursts on any columns,
the 4/7 events a cycle of the job interval (bench ``test=workload``, cases A and B;
``runs/release_1_4_1_rate.rst``). Results of a strip that is not at the head of the order
wait in its result slots: a strip runs about 14 cycles behind the previous one, so up to 6 of its results finish
while the previous strip completes its burst. The order FIFO holds 64 events, four strips of 16 each.

Clocks
------

``clk`` enters at the east end of the south edge. ``axi_clk`` is made by ``clock_gate`` on ``clk``. Its enable
register has no reset and takes the inverse of ``axi_phase`` at every core edge. If ``axi_phase`` is high from
E0 to E1, the register holds 0 from E1 to E2 and 1 from E2 to E3, so the gate passes the edge at E3 and not E2,
which is the neighbour's phase. Taking ``axi_phase`` itself would put ``axi_clk`` in the opposite phase. In
``test_mode`` the gate is open.

The macro's clock pin is a plain sink, aligned with the top's registers. Its 1.1 ns of internal insertion lies
inside its 3.2 ns clock-to-output, so the ingress register gets 8.695 - 3.2 - 0.26 = 5.2 ns, less OCV.

Resets
------

``rst_n`` and ``axi_rst_n`` each enter their domain through ``reset_sync`` (two flip-flops on that domain's
clock, bypassed in ``test_mode``). The synchronizer's output changes only at clock edges. Registers that drive
the south ports, K and THRESHOLD take the synchronized reset through D, so their outputs change only at edges
and their reset is timed as data. Other registers may use it as an asynchronous clear. A port's handshake
register takes its reset as the logic behind the port does. From release 1.4.1 the macro's ``event_ready`` is
cleared by the synchronized core reset together with the ingress registers, so no transfer completes once they
are in reset, and ``s_axi_bvalid`` and ``s_axi_rvalid`` are cleared from the ``axi_rst_n`` pin and held low
through D by the synchronized register reset, since AXI wants both valids low while the reset is asserted.
Both clears are timed as paths to the ports. Up to release 1.4 these three registers reset through D
(``interface.rst``, Resets). The partitions get the top's synchronized core reset on their ``rst_n``.

Test structures
---------------

Every register is scanned. Each partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. The top
has four chains of its own on ``scan_in[19:16]`` and ``scan_out[19:16]``, and passes partition k's chains on
bits 4k to 4k+3. Flip-flops are swapped to scan cells after the floorplan and stitched by location after the
first global placement. No chain ends on a synchronizer's first stage. Clock gates sit behind ``clock_gate``
with their test enable on ``test_mode``. SRAM BIST inputs are tied inactive and A_DLY and B_DLY tied to 1.

Budgets at the partition's ports
--------------------------------

Every partition input comes from a top register, and every output goes to one. With the dispatch logic in the
north band and the merge in the south band, the longest top wire to a partition pin is about 1.2 mm. The budget
gives the top 3.0 ns for clock-to-output and that wire, and leaves the partition 5.4 ns after 0.26 ns of
uncertainty:

=================================== ================ ================
Ports                               Input delay      Output delay
=================================== ================ ================
``msg_*``, ``cfg_*``, ``res_ready`` 0.2 to 3.0 ns
``msg_ready``, ``res_*``,                            0.0 to 3.0 ns
``clear_done``
``msg_ready`` from release 1.4.1                     0.0 to 6.0 ns
scan ports in ``shift``             25% of 40 ns     25% of 40 ns
=================================== ================ ================

Floorplan
---------

The partition is 1,111.20 x 1,663.20 um, sized for 52% utilization by the plan's definition from its first
synthesis, with its four banks stacked in facing pairs on the west side (``floorplan.rst``). The top is
4,615.20 x 2,075.22 um (2.22:1), with the readout macro and the region SRAMs in the north band, the four
partitions in one row with 30.24 um channels, and the merge, egress and register logic in the south band
(``floorplan_top.rst``). Both documents derive their sizes, pin orders, grids and clock trees.

IR drop
-------

The drops of the two levels add, so the 2% limit of each rail is split into 1.0% for the partition and 1.0% for
the top.

Release 1.2: the 125 MHz grade
------------------------------

Release 1.2 is a faster grade of release 1.1, with the same function, counts included, at a 125 MHz core
clock, and is a drop-in replacement: pins, pin order, outline, macro places, supply straps and the register
map are those of release 1.1. Only the periods change: ``clk`` 8.0 ns and ``axi_clk`` 16.0 ns in ``func``
(``constraints/corner_detector_125_func.sdc`` and ``constraints/corner_strip_125_func.sdc``), the scan shift at
40 ns as before (the release's shift constraints serve both). Uncertainty (0.26 ns setup, 0.05 ns hold),
derates, the scored-event budget of 3.5 ns, the AXI budget of 7.8 ns and the readout macro's view stay in ns.
The sustained rate becomes 4 x 125 / 7 = 71.4 Mevent/s at most, against a bound of 70, and the latency stays
27 cycles against a bound of 30. The sources are ``rtl/`` with the patches of ``eco/``, as for release 1.1.
The partition keeps its release layout, which passes the grade's configuration at 8.0 ns. The top is a new
implementation of that RTL at 8.0 ns on the release floorplan (``mk/top_grade.mk``). The slacks below come from
the grade's runs in ``runs/grade_125.rst``.

The budgets at 8.0 ns:

============================= ======================================================= ====================
Path                          Budget at 8.0 ns                                        Slack, slow corner
============================= ======================================================= ====================
Partition banks to their tile The banks' 6.82 ns clock-to-output, with the read       +0.457 ns, the
registers                     registers on the bank pins and the capture clock no     partition's worst
                              earlier than at release 1.0                             setup path
Region memories to their read Their 6.6 ns clock-to-output (6.97 ns derated); the     +0.308 ns, the top's
registers                     read registers are clocked 0.14 to 0.32 ns after their  worst setup path
                              memory by buffers ahead of their clock gates
Readout macro to the ingress  8.0 - 3.2 x 1.05 - 0.26 = 4.38 ns, less the register's  +3.58 ns
register                      setup
Ingress register to           8.0 - 1.5 - 0.26 = 6.24 ns for clock-to-output and the  +4.12 ns
``event_ready``               wire across the keep-out
AXI inputs                    7.8 ns into the 16 ns AXI cycle, 0.2 ns before the next +4.71 ns, every path
                              core edge: every AXI input ends on an ``axi_clk``       on ``axi_clk``
                              register
AXI outputs                   Each starts at an ``axi_clk`` register, 7.8 ns before   +6.26 ns
                              the AXI cycle ends
``axi_clk`` to ``clk`` and    One core period, 8.0 ns                                 +2.73 ns
back
Scored-event outputs          8.0 - 3.5 - 0.26 = 4.24 ns from the mean clock arrival  +2.63 ns
                              at the port registers to the pin
``score_ready``,              4.24 ns from the pin to its register, counted from the  +1.54 ns
``axi_phase``                 same mean arrival
Partition inputs, top side    3.0 ns from the top's register to the partition pin     +1.35 ns
                              (msg_*); the partition's side 8.0 - 3.0 - 0.26 =
                              4.74 ns
Partition outputs, top side   3.0 ns from the partition pin to the top's register     +2.24 ns
============================= ======================================================= ====================

The scored-event budget counts from the mean clock arrival at the port registers, as the constraints and the
integration notes count it, not from the clock pin. The partition's port budgets are those of release 1.0 in
ns, so the partition's side of each port path shrinks from 5.44 to 4.74 ns; its configuration states them
(``signoff/corner_strip_125.toml``). Hold bounds do not depend on the period. Power and drop grow with the
clock by about 9%: the release's drops (0.024% at the partition, 0.21% at the top) keep a wide margin.

The plan's three watched groups at the top are listed at every placed and routed stage by ``make grade-watch``:
strip 1's dispatch message register (``u_dispatch.g_strip[1].held``), which had -0.008 ns at 8.0 ns on the
release placement; the region pointer table (+0.065 ns there); and the region memories' read registers
(+0.096 ns there). The counts are placed by their connections, beside CORNERS and the read data register,
as in release 1.1. A change to the RTL for the grade would keep the pipeline at exactly 27 cycles, since the
bench measures that figure; none was needed.

Release 1.3: the 125 MHz grade with spare cells
-----------------------------------------------

Release 1.3 is the production base of the 125 MHz grade. It has the function, clocks, constraints and budgets
of release 1.2, and both levels are laid out again with clusters of spare cells spread over their
standard-cell rows, so that a later fix of a few gates and register bits can be made in the metal and via
layers alone. For the chip it replaces release 1.2 without change to pins, pin order, outline, macro places,
straps, register map or budgets; only the timing views and the scan chain lengths differ. The sources are
those of release 1.2, with no RTL change, since spare cells are not in the RTL. The configurations are
``signoff/corner_strip_1_3.toml`` and ``signoff/corner_detector_1_3.toml``, the partition is built in
``build/corner_strip_1_3`` and the top, on the new partition's views, in ``build/corner_detector_1_3``
(``mk/top_grade_1_3.mk``).

A cluster holds the cells below, about 281 um2 in two rows of 41.76 um:

=================================== ======= ==========================================================
Cell                                Count   Connection
=================================== ======= ==========================================================
``sg13g2_sdfrbpq_1``                2       D on the low tie, reset on the high tie, clock from the
                                            cluster's gate, on the scan chain of its region
``sg13g2_slgcp_1``                  1       enable on the high tie, test enable on ``test_mode``,
                                            clock from the ungated tree
``sg13g2_nand2_1``                  2       inputs on the low tie, output open
``sg13g2_nor2_1``                   2       inputs on the low tie, output open
``sg13g2_inv_2``                    2       inputs on the low tie, output open
``sg13g2_a21oi_1``                  1       inputs on the low tie, output open
``sg13g2_o21ai_1``                  1       inputs on the low tie, output open
``sg13g2_xor2_1``                   1       inputs on the low tie, output open
``sg13g2_mux2_1``                   1       inputs on the low tie, output open
``sg13g2_buf_4``                    1       inputs on the low tie, output open
``sg13g2_tielo``, ``sg13g2_tiehi``  1 each  hold the cluster's inputs; an ECO frees an input by
                                            cutting its tie in metal
=================================== ======= ==========================================================

Almost every register is behind a clock gate, so each cluster's two flops have their own gate, whose
enable is tied high. A change that takes a flop into use drives that enable in metal or leaves it tied, and
moves the flop's reset to its domain's synchronized reset; it needs no new clock wire. The flops are on the
chains already, so such a change leaves every chain's length and order as they are. Cells are named
``spare_<area>_c<column>_r<row>_<role>`` after the cluster's grid position.

The clusters lie on a grid over each level's rows, every row site within 150 um of a cluster's centre. The
grid of each area is the smallest that keeps every point within 140 um of its cell's centre, and a cluster
is placed at the free spot nearest each grid point, clear of macros, halos and keep-outs; the 10 um between
the two figures absorbs that snapping. The partition's rows form five areas (the south, middle and north bands
and the strips east of the two bank pairs) and get 35 clusters; the top's two bands get 40 (18 south,
22 north, where the region memories and the readout macro take the grid's upper row). The channels and the
side gaps hold only repeaters and tree buffers of the nets that pass through and get none; a fix there is
made in a band or a partition. ``doc/floorplan.rst`` and ``doc/floorplan_top.rst`` derive the grids. The
spares are placed after the first global placement, fixed, and stitched into the chains by location.

The spare flops lengthen the chains, which is a change of the test interface: each partition chain grows
from 747 to 764 or 765 cells and each top chain from 808 or 809 to 828 or 829 (``doc/integration.rst``,
Release 1.3). The layout also closes the weaknesses that release 1.2's layout left, each measured by the
project's scripts:

=============================================== ===================== ====================================
Target                                          Release 1.2           Release 1.3 aim
=============================================== ===================== ====================================
Global route before detailed routing            84 gcell edges over   no gcell edge over its capacity at
                                                capacity at the top   either level
Partitions' registers against the mean clock    0.12 to 0.17 ns early within 0.05 ns, slow corner
arrival at the top's port registers
Spread of the top's port registers' clock       0.500 ns              0.35 ns or less
``score_valid`` output buffer to its pin        1.37 mm               100 um or less
Top cell area less the spares                   372,313 um2           372,313 um2 or less
=============================================== ===================== ====================================

The bound on area is release 1.2's cell area with the spares taken out. The repair at 8.0 ns, at the area
price that closed release 1.2, added about 18,000 um2 over the first 8.0 ns top (354,243 um2 at the default
price), and about 13,000 um2 of the growth from release 1.0 is the counters of release 1.1. The results are
in ``runs/release_1_3_layout.rst`` and the README.

Release 1.4: corners-only output, a metal-only change of release 1.3
--------------------------------------------------------------------

Release 1.4 adds one register bit, CTRL.CORNERS_ONLY at 0x14, which drops words without the corner flag where
they enter the egress, so that a host that wants only corners gets a lighter output stream and still reads
the corner ratio from the counts (``doc/interface.rst``, Corners-only output). It is made in metal and vias
alone on release 1.3's routed top, with release 1.3's partition unchanged, and is a drop-in for release 1.3:
pins, pin order, outline, macro places, straps, scan chains and budgets stay as they are. With CTRL at 0 the
block behaves as release 1.3, except that a write to 0x14 is no longer ignored.

The sources are the release 1.1 patches with ``eco/release_1_4/1_corners_only_rtl.patch`` (RTL) and
``eco/release_1_4/2_corners_only_bench.patch`` (bench and model), applied to a copy (``make r14-sources``).
The RTL is written as the spare cells build it: CTRL is a register on ``axi_clk`` behind its own clock gate,
reset through D at the edge of K and THRESHOLD, and the filter, the EVENTS step and the CTRL decode stand apart
as kept nets beside the release 1.3 logic. The configuration is ``signoff/corner_detector_1_4.toml``, whose
``[frozen]`` table starts from release 1.3's final DEF and keeps the cells, their places, the pins and the
outline, with TopVia1, TopMetal1, TopVia2 and TopMetal2 held as they are.

The change is a scripted stage on release 1.3's top as ``make`` rebuilds it (``mk/top_grade_1_4.mk`` at commit
4d1179d, kept in ``mk/retired``, build folder ``build/corner_detector_1_4``):

#. The patched design is synthesized as release 1.3's top was.
#. ``flow/lib/spare_eco.py`` simulates both netlists on random patterns, registers and ports paired by name,
   and lists the inputs of registers, clock gates and macros whose values differ. It walks each changed
   cone back to nets that release 1.3 already has, and chooses for each changed input the cheapest fix: move
   the loads of an old net onto a new signal, put one gate between the old value and a new signal, or rebuild
   the whole cone.
#. Synthesis maps the fixes onto the masters that the clusters hold, and each gate takes the free spare that
   keeps its wires shortest, with long wires driven through a spare ``sg13g2_buf_4`` beside their driver. The
   CTRL register is the first flop of the cluster nearest the register block, and its cluster gate moves in
   metal from its ``clk`` leaf to the nearest leaf of the ``axi_clk`` tree whose buffer is ``_4`` or
   stronger. Every choice is in ``reports/spare_choices.txt``.
#. ``flow/release_1_4/spare_edit.tcl`` rewires the routed database. ``flow/release_1_4/route_changed.tcl``
   routes the changed nets alone on Metal2 to Metal5, with every other net held as special wire, and
   ``flow/lib/def_splice.py`` puts their wires into the layout, every other line of the DEF unchanged.

No cell is added, removed, moved or resized, and no net with wires on the upper masks is tapped or changed.
Before the spares are chosen, the tapped nets and the moved inputs are timed on release 1.3's sign-off
parasitics, setup at the slow corner and hold at the fast one (``reports/tap_timing_*.txt``).

Release 1.4.1: four faults mended, both levels laid out again
-------------------------------------------------------------

Release 1.4.1 is release 1.4 with four RTL faults mended that show at the block's ports in every earlier
release: a readout transfer lost at edge A+2 of a core reset, the AXI response valids high in the register
reset, the partition's RTL checks firing in scan shift, and the sustained rate missed with bursts on the
strips' edge columns (``interface.rst``, Resets and Event output; ``design_review.rst``, rows M1 to M5). Its
function and clocks are otherwise those of release 1.4, and it is a drop-in for release 1.4 except for the
scan chains' lengths and the timing views. The mends change the partition, so both levels are laid out
again, by release 1.3's stages and with its spare clusters. The layout scripts of release 1.1's ECO and
release 1.4's metal change are not used; they run at commit 4d1179d.

The sources are the release 1.1 and 1.4 patches with ``eco/release_1_4_1/1_mends_rtl.patch`` (RTL),
``eco/release_1_4_1/2_mends_bench.patch`` (bench) and ``eco/release_1_4_1/3_score_range_bench.patch`` (the bench
case ``score_range``, ``checks.rst``, Mutant proofs), applied to a copy (``make r141-sources``). The
configurations are ``signoff/corner_strip_1_4_1.toml`` and ``signoff/corner_detector_1_4_1.toml``, on the
grade's locked limits. The partition is built in ``build/corner_strip_1_4_1`` and the top in
``build/corner_detector_1_4_1`` (``mk/top_grade_1_4_1.mk``).

Each halo now has a queue of 9 updates beside the 8 jobs, so a partition synthesizes to 3,523 registers (2,988 in
release 1.3, run r141-strip-02). These layout settings differ from release 1.3's:

* The partition gives ``msg_ready`` an output budget of 6.0 ns (``constraints/corner_strip_1_4_1_func.sdc``).
  The new queue's logic loads the ``msg_ready`` register, and at 3.0 ns its view arc grew from 2.11 to 3.08 ns.
  The top, whose dispatch decision it feeds for all four strips, then failed global route.
* The top repairs on the global routes with 0.5 ns of setup margin (``flow/release_1_4_1/top_settings.tcl``).
  At 1.0 ns the repair buffered every endpoint within a nanosecond of the period and crowded the north band.
* Each 400 um tile of the core reset nets' loads gets a buffer of its own (``flow/release_1_4_1/reset_tree.tcl``).
  The repairs had chained these nets, which reach both bands across the die, to 5.65 ns from ``rst_n``,
  against the 4.0 ns bound of the reset pins and the clock period of the synchronized reset.
* The ingress capture registers are clocked about 0.45 ns early (``flow/release_1_4_1/ingress_clock.tcl``).
  Their paths through the region lookup into the pointer table, the slot registers and the region memories'
  addresses are the top's longest, while the macro's data reaches them with 4.5 ns to spare.
* The ECO on sign-off's parasitics runs twice, the second time on the extraction of the first
  (``TOP_ECO_ROUNDS=2``). Both rounds time the register reset pin's paths to the two AXI valids' clears as
  sign-off counts them, from the register clock's arrival (``flow/release_1_4_1/eco_resets.tcl``).
* The last round ties off the redundant term of the core reset synchronizer's bypass, which synthesis built of
  gates (``flow/release_1_4_1/reset_bypass.tcl``). Without it ``rst_n`` reaches the core's register clears in
  ``func`` past its synchronizer, since case analysis of ``test_mode`` can't cut that term.

The layout aims of release 1.3 are measured again by the same scripts, and the results are in
``runs/release_1_4_1_layout.rst`` and the README. ``make handoff HANDOFF_RELEASE=1.4.1`` writes both levels'
views to ``views/1.4.1`` and compares the top's with release 1.4's and the chains with release 1.3's.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. A later change to ``rtl/`` needs a reason from a
report, a review or a failing test, and its commit names that reason.
