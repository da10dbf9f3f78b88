Release 1.4.1, four faults mended: runs r141-strip-01 to 02 and r141-top-01 to 13
===================================================================================

Release 1.4.1 lays both levels out again from release 1.4's RTL with the mends of
``eco/release_1_4_1/1_mends_rtl.patch`` (``doc/plan.rst``, Release 1.4.1), by release 1.3's stages and with
its spare clusters. A partition run to its views takes about three minutes on 4 threads and a top run to GDS
about twelve, with sign-off's extraction of ``6_final`` in it. Every run but the kept ones ran from a working
state of the scripts that the commits after them replaced, so the run table gives them no commit. The top's
figures are the flow's own at the slow corner, in a session that loads both corners; on these layouts that
session read setup 0.06 to 0.7 ns below sign-off's, so each top was judged by sign-off's timing alone
(``signoff run --only parasitics,slack``, about two minutes) before a whole sign-off run.

Before the mends were written, release 1.4's RTL alone was laid out by the same stages on release 1.3's
partition (r141-try-01): it ended at -0.603 ns in the flow at ``7_eco``, on the region lookup's paths from the
ingress registers into the pointer table and the slot registers, which release 1.3's top met with +0.4 ns.
Synthesis for speed at high effort (r141-try-02) estimated the top 1.1 ns faster but ended at -1.380 ns after
routing, and was dropped.

Partition
---------

=============== ======================================================= ========= ========= ============
Run             Change                                                  Setup, ns Hold, ns  ``msg_ready``
=============== ======================================================= ========= ========= ============
r141-strip-01   release 1.3's stages on the mended RTL                  +0.416    +0.094    3.08 ns
r141-strip-02   ``msg_ready`` output budget 6.0 ns                      +0.461    +0.088    2.40 ns
=============== ======================================================= ========= ========= ============

The setup and hold are the flow's at ``final``; ``msg_ready`` is the view's clock-to-output arc at the slow
corner with the least load (2.11 ns in release 1.3). The new queue's logic hangs 0.22 pF on the ``msg_ready``
register, whose slew reached 1.39 ns, and with the 3.0 ns budget of the other outputs the flow left it so.
The inputs' setup arcs in the view grew by up to 1.9 ns, since the messages now pass the halo and touch logic
before their queues' clock gates; at the top they start at registers next to the partition's north edge and
keep ample slack. Cell area 428,233 um2, utilization 56.9% (54.0% in release 1.3), 3,523 registers after
synthesis (2,988), chains of 898 and 899 cells (764 and 765).

Top
---

============= ======================================================== ============== ==================
Run           Change                                                   Global route   Result
============= ======================================================== ============== ==================
r141-top-01   release 1.3's top stages on r141-strip-01                failed         -
r141-top-02   repair on the global routes at 0.7 ns margin             failed         -
r141-top-03   r141-strip-02's views, margin 1.0 ns                     routed         ECO route did not
                                                                                      settle
r141-top-04   margin 0.7 ns                                            routed         -0.33 ns (flow)
r141-top-05   margin 0.5 ns                                            routed         sign-off: recovery
                                                                                      -1.654 ns
r141-top-06   as -05, with the reset bypass bounded by 10 ns in the    routed         -3.27 ns (flow)
              flow
r141-top-07   as -05, with a buffer for each tile of the reset nets    routed         sign-off: setup
                                                                                      -0.762 ns
r141-top-08   as -07 at 1.0 ns margin                                  failed         -
r141-top-09   as -07, with the ingress registers clocked 0.455 ns      routed         sign-off: setup
              early                                                                   -0.007 ns, recovery
                                                                                      -0.006 ns
r141-top-10   as -09, with a second ECO round on sign-off's            routed         sign-off: recovery
              parasitics of the first                                                 -0.006 ns
r141-top-11   as -10, the second round timing the register reset's     routed         sign-off: setup
              paths to the valids' clears as sign-off does                            -0.093 ns
r141-top-12   as -11, in both rounds                                   routed         sign-off: setup
                                                                                      +0.052 ns, hold
                                                                                      +0.044 ns;
                                                                                      crossings fail
r141-top-13   as -12, with the reset bypass's redundant term tied off  routed         kept
              in the last round
============= ======================================================== ============== ==================

Global route. On r141-strip-01's views the repair on the global routes took 2,149 endpoints within its 1.0 ns
margin, inserted 1,104 buffers and resized 4,534 cells, and global routing stopped at 321% of the routable
capacity near (1,123, 1,714) um, the mouth of the channel between strips 0 and 1 under region memory 1
(r141-top-01). At 0.7 ns it stopped the same way (r141-top-02). The partition's ``msg_ready`` arc, 0.97 ns
later than release 1.3's, is the cause: it feeds the dispatch decision of all four strips, whose paths cross
the north band. With r141-strip-02 the top routed; at 1.0 ns the repair still buffered 2,484 endpoints, and the
ECO on sign-off's parasitics then changed 1,001 nets whose detailed route kept 340 to 790 violations over 20
minutes, so the run was stopped (r141-top-03). At 0.5 ns the repair inserted 1,086 buffers and the ECO route
ended clean (r141-top-05).

Reset. Sign-off timed ``rst_n`` through the core reset synchronizer's bypass to every register's reset pin in
``func``, against the 4.0 ns bound of the reset pins, because synthesis built the bypass of gates with a redundant
term (see r141-top-13 below) that case analysis does not cut. In r141-top-05 the repairs had built the core reset
nets, 1,678 and 1,554 reset pins across both bands, as chains of about 30 buffers that follow the route: 5.65 ns to
the farthest pointer register in strip 0, -1.654 ns. Bounding the bypass by the shift mode's 10 ns in the flow
alone left the nets unrepaired and took them to 12.35 ns (r141-top-06). A buffer for each 400 um tile of loads,
placed at the tile's centre before the chains are stitched (``flow/release_1_4_1/reset_tree.tcl``, 29 buffers),
left the repairs a net of a few dozen loads, and recovery met with +0.23 ns in the flow (r141-top-07).

Region lookup. r141-top-07 then missed by 0.762 ns at sign-off on 217 endpoints, from the ingress registers
through the 300-entry head lookup and the increment back to the pointer table, 7.72 ns of path that crosses
the north band twice. The readout macro's data reaches the ingress registers with 4.47 ns to spare, so their
clock gate now takes its clock three tree levels higher, 0.455 ns earlier
(``flow/release_1_4_1/ingress_clock.tcl``), and hold repair pads the short paths to the slot registers.
r141-top-09 met sign-off's setup at ``6_final`` (+0.008 ns). The ECO on sign-off's parasitics of ``6_final``
then left two endpoints at -0.007 ns (``u_region_store.entry_lane[1]`` to ``u_dispatch.g_strip[1].held[67]``)
and -0.006 ns (recovery from ``axi_rst_n`` to the new clear of ``u_control.s_axi_rvalid``, 1.9 mm from the
pin), so release 1.4.1 runs a second ECO round on sign-off's parasitics of the first (``TOP_ECO_ROUNDS=2``).

ECO rounds. The second round met setup but left the recovery at -0.006 ns (r141-top-10). Sign-off starts the
register reset pin's paths at the register clock's arrival, 2.64 ns at the slow corner, and bounds them at
4.0 ns; the flow's session starts them at 0 and read +2.637 ns on that path with sign-off's own parasitics,
with one corner loaded or two. The rounds' hook ``flow/release_1_4_1/eco_resets.tcl`` therefore bounds the
pin's paths to the two valids' clears at 1.25 ns. Applied in the second round alone it rerouted 78 nets and
took a region memory address to -0.093 ns (r141-top-11); applied in both, the first round mends the clear
paths with the rest, and the second reroutes 63 nets and ends clean (r141-top-12).

Reset bypass. The whole sign-off of r141-top-12 then failed its crossings check: the raw ``rst_n`` reached
1,683 register clears and clock gate enables of the core in ``func``. Release 1.3's synthesis had built the
synchronizer's bypass as a ``sg13g2_mux2``, whose select ``test_mode`` case analysis holds; release 1.4.1's
built it of gates and added the consensus term (second stage and ``rst_n``) that keeps a multiplexer free of
glitches (its warning MAP-008). The term is covered by the other two and changes no value, so the last ECO
round moves its ``rst_n`` input to a tie cell (``flow/release_1_4_1/reset_bypass.tcl``); sign-off's
equivalence check proves the result equal to the synthesis. r141-top-13 passed crossings, equivalence and
timing (``signoff run --only parasitics,slack,crossings,equiv``): setup +0.006 ns, hold +0.043 ns. The pin's
paths through the bypass are now timed in ``shift`` alone, as intended.


Sign-off
--------

``signoff run --record`` passed 30 checks on r141-strip-02 and 31 on r141-top-13
(``runs/release_1_4_1_signoff.txt``):

=========================================== ===================== =====================
Figure                                      r141-strip-02         r141-top-13
=========================================== ===================== =====================
Setup slack, worst mode and corner          +0.496 ns             +0.006 ns
Hold slack, worst mode and corner           +0.112 ns             +0.043 ns
Bench: rate, latency                        70.98 Mevent/s, 27    70.98 Mevent/s, 27
Mutants caught, all and control logic       93.3% and 95%         93.3% and 85%
Line and branch coverage                    100% and 99.2%        100% and 99.5%
Cell area                                   428,233 um2           382,318 um2
Static IR drop                              0.044%                0.227%
Power, typical corner, workload             12.66 mW              73.60 mW
=========================================== ===================== =====================

On those layouts ``make r141-flat-timing`` passed in every mode and corner (setup +0.005 ns in ``func`` at the slow
corner, hold +0.043 ns at the fast one), with the two AXI valids 1.724 and 2.263 ns behind the register reset pin
and every path through ``event_ready``'s clear at +0.230 ns or more; ``make r141-flat-clear-negative`` failed as it
should at a 1.0 ns bound. ``make r141-checks`` flushed all 20 chains at their lengths (partition chains 898 and 899
cells), passed the four-state reset run (``event_ready`` rose 515 cycles after the release) and the readout rail
(0.048 of TopMetal2's limit). ``make r141-spare-check`` passed at both levels (35 and 40 clusters, reach 137.2 and
138.6 um), and ``make handoff HANDOFF_RELEASE=1.4.1`` passed 18 of 18 read-back checks. The partition's functional
constraints were rewritten to source the grade's file as the hand-off inlines it after its sign-off run; the
partition then rebuilt byte for byte (final DEF SHA-256 ``7ce68b40...``), with the same views. The top's final DEF
is ``da055015...``. The kit's extra DRC rules, which the top's sign-off leaves out, were started outside sign-off
on a copy of this top's GDS (SHA-256 ``1976841f...``) as for release 1.4, and found no error in any of their
292 rules (``runs/release_1_4_1_drc_extra.rst``).
