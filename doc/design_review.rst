Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases
through it. Each row gives the failing case, its severity, the fix now in the plan and the specification, and
the test or run that covers it. Bench runs are named by their plusargs (``make sim TEST=name``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Region (32..63, 32..63): e0 at (40,40) takes slot 0, e5 at (40,40) takes slot 5, e16 at (50,50) evicts
       slot 0 and clears (40,40) while e5 still holds it. With the clear applied after the set, an event at its
       own evicted address would read 0.
     - high
     - Each event's clear is applied before its set. The surface is the in-order result of one clear per
       evicted pixel and one set per new pixel, so a pixel held twice is cleared when its older entry leaves.
       An exact count would cost 5 of the 30 cycles and is not built.
     - bench ``test=boundaries`` (both cases against the model)
   * - R2
     - Events A (20,20) and B (22,20) one cycle apart in strip 0. B samples the banks at edge 6, A's set reaches
       its bank at edge 7, and a merge at edge 10 that looks only at what is still pending misses A's set.
     - high
     - The pending-write list is frozen, with its order, at the read edge and carried to the merge.
     - ``make model`` (window model; ``make model-fail`` shows a merge without the frozen list failing),
       bench ``test=model_cases`` (the model's counterexamples C1 and C2) and ``test=random``
   * - R3
     - Both resets low at power-up clear a divider. Releasing ``axi_rst_n`` alone leaves ``axi_clk`` stopped, so
       its synchronizer never releases and no AXI write completes while the core is held.
     - high
     - No divider state: the output and control block gives ``axi_phase``, and the gate's enable register
       samples it at every core edge, without reset.
     - bench ``test=resets``
   * - R4
     - Bursts of 8 events per strip, strips in turn. With 32 events in flight, each strip idles 4 cycles per
       batch: 32 events in 60 cycles, 61.3 Mevent/s.
     - high
     - 64 events in flight, at least 8 queue entries and 6 result slots per partition.
     - bench ``test=workload`` (goal ``bench_mevents_per_s`` of at least 65)
   * - R5
     - The latency is 20 + ceil(49/P): 29 at P = 6 and 30 at P = 5, which leaves no room for a wire register.
     - medium
     - P is chosen from 7 to 10.
     - bench ``test=latency`` (goal ``bench_latency_cycles`` of at most 30)
   * - R6
     - ``rst_n`` falling at an arbitrary time clears ready inside the macro's 1.9 ns window. ``axi_rst_n`` alone
       clears K while a partition captures it, giving a mix of old and reset bits.
     - medium
     - Resets are asserted and released on clock edges by ``reset_sync``, and the registers change only on
       edges.
     - bench ``test=resets``; sign-off timing of the reset paths
   * - R7
     - An exported phase would need an input that the reused output and control block does not have, and with
       the wrong phase the AXI paths keep 0.64 ns after the 7.8 ns budget.
     - medium
     - ``axi_phase`` is an input from that block.
     - bench ``test=axi_phase``
   * - R8
     - "As CORE_UTILIZATION counts it" and "partitions left out" disagree by 66% of the die at the top.
     - medium
     - Each level's utilization is defined in the plan and measured by the project's own script, with die and
       core set from the partition row and bands, scan cells included.
     - ``flow/check_floorplan.tcl`` in CI, seen to fail on a wrong outline
   * - R9
     - An event in the first cycle after ``rst_n`` ends stalls 512 cycles at dispatch, and STATUS reads idle
       before the clear starts.
     - low
     - ``event_ready`` stays low until every clear is done, and STATUS reads "clear running" from reset.
     - bench ``test=resets``
   * - R10
     - Halo tile columns 0 and 20 are both even, so with bank {ty[0], tx[0]} a job's own writes and both
       neighbours' halo copies need 1 read and 6 writes in one bank, which misses a 6-cycle job at P = 9.
     - low
     - Bank {ty[0], tx[0] xor ty[1]}, and P above 8 only where that pattern still meets ceil(49/P).
     - bench ``test=halo_bank`` (job interval at most 7.0 cycles, then windows merged from write queues two and
       three deep in every bank of every strip)
   * - R11
     - The plan both balanced the macro's 1.1 ns insertion and gave ingress under two thirds of the period,
       which holds only with the pin aligned.
     - low
     - The macro's clock pin is aligned with the top's registers, and the ingress register gets 5.2 ns.
     - sign-off timing at the macro's pins in every mode and corner
   * - S1
     - ``axi_phase`` high from E0 to E1 means the neighbour's AXI clock rises at E1. An enable register that
       takes ``axi_phase`` itself opens the gate from E1 to E2, so ``axi_clk`` rises at E2 and E4, in opposite
       phase. Timing with aligned clocks then claims 9.3 ns where 0.6 ns is left, and the slave's ready pulses
       fall between the master's edges.
     - high
     - The enable register takes the inverse of ``axi_phase``, so ``axi_clk`` rises on the neighbour's edges.
     - bench ``test=axi_phase`` (the AXI master runs on a separately modelled neighbour clock)
   * - S2
     - A reset that is synchronized on assertion still reaches asynchronous clears late in the cycle, within
       recovery limits. ``event_ready`` or ``score_valid`` then change inside the receivers' setup windows, and
       static timing does not see it.
     - medium
     - Registers that drive the south ports, K and THRESHOLD are reset through their D input, so their reset is
       timed as data. A port's handshake register takes its reset as the logic behind the port does: from
       release 1.4.1 ``event_ready`` is cleared by the synchronized core reset with the ingress registers, and
       ``s_axi_bvalid`` and ``s_axi_rvalid`` are cleared from the ``axi_rst_n`` pin and held low through D
       (rows M1 and M2). Each clear is timed as a path to its port.
     - sign-off timing (setup and hold of the D-reset paths, recovery of the clears); the clear-to-port paths
       in ``make r141-flat-timing``; bench ``test=resets`` and ``test=axi``
   * - F1
     - A partition's ``msg_ready`` feeds the dispatch decision of all four strips after about 8 gate levels.
       If a partition used its whole 3.0 ns output budget, the top's side of that path would exceed its share.
     - medium
     - None in the RTL. The budgets give both sides their share, and both levels are timed against them.
     - top placement timing (paths out of a partition +1.73 ns, run top-05); flat timing
   * - F2
     - The surface and region SRAMs need about 0.85 ns of hold on their inputs at the slow corner, far more
       than a flip-flop, so a tree that clocks a bank early breaks hold into it.
     - medium
     - Hold is repaired with 0.1 ns of margin into the SRAMs at both corners.
     - sign-off hold slack of the partition (+0.081 ns at the fast corner, run strip-07)
   * - F3
     - In four-state simulation the synchronized reset is unknown for two edges after power-up, and the
       partition's invariant checks failed on unknown values before the reset reached them.
     - low
     - The checks are skipped while the reset is unknown.
     - ``make sim-four-state`` (every run), ``make reset-x``
   * - F4
     - The result-slot read index of ``harris_score`` is 3 bits wide for 7 slots. Index 7 is never reached,
       but an equivalence reference reads it as unknown.
     - low
     - None in the RTL. The equivalence check treats that unknown as free.
     - ``make strip-equiv``
   * - E1
     - Release 1.1. The clear of the counts is registered on ``axi_clk`` at the write handshake edge E, so it is
       high from E to E+2 and the counts on ``clk`` see it at E+1 and E+2. A word delivered at E+1 makes EVENTS
       1, the second clear at E+2 takes it away, and a read at E+2 returns 1 while every later read returns 0.
       Firmware that subtracts two reads then gets 2\ :sup:`32` - 1.
     - medium
     - The counts take the clear only at the first core edge after the handshake, qualified by the AXI clock
       gate's enable register, which is low in exactly that cycle. The specification states which deliveries
       each count holds around a clear, a read and each reset, to the edge.
     - bench ``test=axi`` (a clear with a word delivered at E+1 and at E+2, a read at E+2 and later, against
       the model), ``test=resets`` (a clear in each cycle around a register reset), ``make count-proof``
   * - E2
     - Release 1.1. With CORNERS on ``clk``, its load at the EVENTS read is decoded from ``s_axi_arvalid`` and
       ``s_axi_araddr``, which arrive 7.8 ns into the AXI cycle and leave 8.695 - 7.8 - 0.26 = 0.64 ns to the
       next core edge. Loading one core edge later breaks the pair: after a clear, a corner word delivered at
       E leaves EVENTS 0 and CORNERS 1.
     - medium
     - CORNERS is a register on ``axi_clk`` beside the read data register, loaded at the same edge as the read
       data. Only the two counts stay on ``clk``.
     - bench ``test=axi`` (an EVENTS read at the edge of a corner word's delivery, back-to-back pairs in a
       stream), sign-off timing of the read path in ``func`` at the slow corner (``corner_detector_eco``)
   * - E3
     - Release 1.1. A routed database has its empty sites filled, and the ECO also deletes the cells that it
       replaces, so placing about 113 new scan flops and their logic either finds no free site or fails the
       [frozen] placement check on the first filler it removes.
     - medium
     - The ECO removes the south band's filler, deletes the replaced gates, holds every other cell of the
       release, places the new cells and refills the band with filler of its own name. The removed filler and
       the replaced gates are the [frozen] exceptions, each with its reason, and the change's size has goals
       of its own.
     - whole sign-off run of ``signoff/corner_detector_eco.toml`` ([frozen] and goals)
   * - S1
     - Release 1.2. The plan allowed a pipeline register on the dispatch path, paid from the latency's three
       spare cycles. The bench checks that every measured latency is exactly 27 cycles (in the latency run and
       after every reset), so a 28-cycle pipeline, inside the 30-cycle bound, fails the latency run and the bench
       check of sign-off.
     - high
     - A change to the RTL for the grade keeps the pipeline at exactly 27 cycles: logic may move between
       existing stages and registers may be copied beside their loads, but no stage is added. A path that three
       well-founded attempts cannot close that way stays pending with its figure. The grade closed without any
       change to the RTL (``runs/grade_125.rst``).
     - bench check of ``signoff/corner_detector_125.toml`` and ``signoff/corner_strip_125.toml`` at
       ``+period_ns=8.0`` (latency run at 27 cycles), in CI and in the whole sign-off runs
   * - S2
     - Release 1.2. The plan gave each scored-event output 4.24 ns "from the clock port, insertion included".
       The constraints count the 3.5 ns from the mean clock arrival at the port registers, and release 1.1's view
       gives ``score_data[49]`` 4.82 ns from the clock pin, so the plan's reading would rework an egress that
       keeps slack, or promise the chip a figure that the block does not meet.
     - medium
     - The budget is stated from the mean register clock arrival, as the released constraints and the
       integration notes state it (``plan.rst``, Release 1.2). The grade's constraints source the release's
       port file unchanged.
     - sign-off's ``sdc`` and ``slack`` checks in ``func`` at every corner
       (``signoff/corner_detector_125.toml``), and the port slacks of ``integration.rst`` read from the grade's
       timing view
   * - S3
     - Release 1.2. The plan still put the two counts beside the egress register, where release 1.1 missed
       timing in four layouts at 8.695 ns (eco-02 to eco-05, -0.012 to -1.589 ns); only placement by connection,
       beside CORNERS and the read multiplexer, closed.
     - medium
     - The grade's placer sets the counts down by their connections, as in release 1.1, with no region or
       fence: they stand beside CORNERS and the read data register, about 900 um west of the egress.
     - slack at the counts' endpoints in the grade's watch reports at every placed and routed stage and in its
       sign-off run (``runs/grade_125.rst``)
   * - S4
     - Release 1.2. The plan said that both the dispatch path and the ingress-to-pointer-table path miss at
       8.0 ns. Only ``u_dispatch.g_strip[1].held[62]`` had less than 0.695 ns of slack in top-17 (-0.008 ns at
       8.0 ns); the pointer path keeps +0.065 ns.
     - low
     - The plan names the one path, and the pointer table and the region memories' read registers (+0.096 ns)
       are watched at each placement and not moved without a miss. The grade's first layout missed at the read
       registers, whose clock the tree put before their memories'; its tree step now clocks them after.
     - ``make grade-watch WATCH_STAGE=<stage>`` at placement, global route and the routed stages, listed for
       each grade run in ``runs/grade_125.rst``
   * - T1
     - Release 1.3. The top keeps rows in the three channels (20.64 um) and the two side gaps (24.96 um) over
       the partitions' full height, and release 1.0's top has 119 cells there. With clusters only in the
       bands, a site at mid-channel (y = 926 um) is about 840 um from the nearest cluster, against the
       plan's 150 um.
     - high
     - The reach applies to the partition's rows and the top's bands. The channels and the side gaps hold only
       repeaters and tree buffers of passing nets and get no clusters; a fix there is made in a band or a
       partition.
     - ``make r13-spare-check`` measures the reach over the partition's rows and the top's bands (137.2 and
       138.6 um) and ``make r13-spare-check-negative`` shows it failing with a cluster removed (290.8 um)
   * - T2
     - Release 1.3. 2,931 of the partition's 2,988 registers and 2,934 of the top's 3,120 are behind clock
       gates, so a spare flop on the nearest leaf could serve only a register with that leaf's enable. Any
       other register bit would need its clock moved to another leaf, a new clock wire and a change of the
       tree.
     - high
     - Each cluster has its own ``sg13g2_slgcp_1``, enable tied high, test enable on ``test_mode``, clocked
       from the ungated tree, which clocks the cluster's two flops.
     - ``make r13-spare-check`` (each spare flop clocked through its own cluster's gate, each gate's clock
       traced to ``clk`` without passing another gate, test enable to ``test_mode``) and ``make r13-checks``
       (every chain flushed through its spare flops)
   * - T3
     - Release 1.3. A cluster is about 270 um2, so 45 clusters take about 12,000 um2, 3% of release 1.2's
       top. A bound of 372,313 um2 with the spares would have had the new top shed about two thirds of the
       repair area that was the only way an 8.0 ns top closed, and the plan counted 30,000 um2 of repair
       where 13,000 um2 of the growth from release 1.0 is the counters.
     - medium
     - The bound is release 1.2's cell area with the spares taken out, and the plan gives the repair's true
       share. The top's configuration holds its cell area to 372,313 um2 and the spares' 11,249 um2.
     - goal ``cell_area_um2`` of ``signoff/corner_detector_1_3.toml``, and the area less the spares in the run
       record (``runs/release_1_3_layout.rst``)
   * - T4
     - Release 1.3. The spare flops lengthen the chains, from 747 to about 762 cells in a partition and from
       808 to about 830 at the top, so patterns for release 1.2 shift short, although the plan had called
       release 1.3 a drop-in with only the timing views changed. Leaving the spares off the chains would fail
       the project's scan checks, which find every scan cell on a chain.
     - medium
     - The plan declares the new lengths a change of the test interface. The integration notes give them, and
       the hand-off compares them with release 1.2's.
     - the hand-off's chain comparison (``make handoff HANDOFF_RELEASE=1.3``, one of its read-back checks) and
       the scan flush of every chain at its new length (``make r13-checks``)
   * - T5
     - Release 1.3. A check that every spare input is tied and every spare output open fails at every landing,
       since a stitched spare flop has its clock on a tree, scan enable and scan input connected, and its
       output on the next scan input.
     - low
     - Gates are checked tied and open. A spare flop's D and reset are checked tied, and the flop is checked as
       a chain member and a sink of its cluster's gate.
     - ``make r13-spare-check`` passes on both release 1.3 layouts and ``make r13-spare-check-negative`` fails
       with a spare gate input left floating
   * - F1
     - Release 1.4. A spare cluster's gate is a sink of the ungated ``clk`` tree, and ``axi_clk`` is defined
       only at the register clock gate's output. A CTRL flop left on ``clk`` captures an AXI write one core
       period after launch, where the AXI input budget of 7.8 ns leaves about -0.4 ns once the input buffer,
       setup and the trees' offset count, although the enable makes the circuit work.
     - high
     - The change moves the CTRL cluster gate's clock input in metal to the nearest leaf net of the
       ``axi_clk`` tree, so CTRL is a true ``axi_clk`` register enabled by its write select.
     - sign-off's setup of the AXI write path to CTRL at the slow corner and hold at the fast corner in
       ``func`` and ``shift`` (``signoff/corner_detector_1_4.toml``), ``make r14-spare-check`` (the used gate
       traced to the register clock gate), and the bench's CTRL write and read cases
   * - F2
     - Release 1.4. With the flop's reset pin on the synchronized register reset, CTRL clears two core edges
       before K and THRESHOLD, which reset through D one ``axi_clk`` edge later, and the reset-to-output path
       into the egress is not timed as data.
     - medium
     - CTRL resets through D at the same edge as K and THRESHOLD, its gate enabled by the write select or the
       reset, and the flop's reset pin stays on the high tie.
     - the bench's register reset alone in mid-traffic with CORNERS_ONLY set, checked against the model at
       every word, and ``make r14-spare-check`` (the used flop's reset pin on the high tie)
   * - F3
     - Release 1.4. With CORNERS_ONLY at 1 both counts see only delivered words, which are all corners, so
       the corner ratio reads 100%, and the words waiting in the output and holding registers when the bit is
       set are counted by EVENTS only.
     - medium
     - While the bit is 1, EVENTS steps at every hand-over to the egress, dropped or not, and
       ``doc/interface.rst`` states exactly how the waiting words are counted when the bit changes.
     - the bench's cases that set and clear the bit with ``score_ready`` low and words in both registers, and
       its sustained corners-only run against the model
   * - F4
     - Release 1.4. The locked release 1.1 bench writes all ones to 0x14 in its unmapped-address sweep and
       its count cases, which on release 1.4 sets CORNERS_ONLY and loses every non-corner word. Software
       written for release 1.3 may do the same.
     - medium
     - The release 1.4 bench patch moves those probes to an address that stays unmapped and tests 0x14 as
       CTRL, and the specification and integration notes warn that a write to 0x14 is no longer ignored.
     - the release 1.4 bench (``signoff run --only bench signoff/corner_detector_1_4.toml``) and the locked
       bench on release 1.3 (``signoff/corner_detector_1_3.toml``)
   * - F5
     - Release 1.4. Rerouting a changed or freed net can move its TopMetal1 or TopVia1 shapes, which breaks
       the reused upper masks, and in the release 1.1 ECO the router freed 61 nets whose lower wires covered
       pins of the change, each of which counts against the net budget.
     - medium
     - Only the changed nets are routed, on Metal2 to Metal5, with every other net held as special wire in
       the routing session, and no net with wires on the upper masks is tapped or changed. Freed nets count in
       the budget.
     - sign-off's ``[frozen]`` check with the four upper masks in ``layers`` and the goal ``nets_rerouted``,
       the splice's check of the changed nets' layers (``flow/lib/def_splice.py``), and the mask list of
       ``make handoff HANDOFF_RELEASE=1.4``
   * - M1
     - Release 1.4.1. In every earlier release ``event_ready`` resets through D from the synchronized core reset,
       which clears the ingress registers behind it asynchronously just after edge A+1. With the macro offering
       in every cycle, a transfer completes at edge A+2 whose event is never captured, scored or counted (2 to 7
       of 8 resets, by seed).
     - high
     - ``event_ready`` is cleared by the same net as the ingress registers (row S2), so no transfer completes
       at A+2 or later, and ``doc/interface.rst`` states it.
     - bench ``test=resets`` (16 resets under a full stream, each transfer at A or A+1 dropped with the events
       in flight and none later); the paths through the clear to the macro's 1.5 ns setup in ``make
       r141-flat-timing`` (+0.230 ns or more)
   * - M2
     - Release 1.4.1. In every earlier release ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high at ``axi_clk``
       edges B, B+1 and B+2 with ``axi_rst_n`` low, so a response handshake completes during the reset, against
       AMBA AXI's rule for the reset and the specification's own sentence.
     - high
     - Both valids are cleared from the pin and held low through D by the synchronized register reset (row
       S2), so they fall with the pin and rise only at an ``axi_clk`` edge. The pin is held high in ``shift``.
     - bench ``test=axi`` (12 register resets with both responses waiting and the manager's readies raised
       while the pin is low); the pin-to-port paths in ``make r141-flat-timing``
   * - M3
     - Release 1.4.1. The checks of ``strip_queue``, ``surface_store`` and ``patch_window`` are armed by the
       reset alone, so in ``shift``, where every gated register captures scan data, they stop the simulation
       within a few edges.
     - medium
     - The checks are disarmed while ``test_mode`` is 1 and stay disarmed until the next reset, so the two
       edges before the synchronized reset reaches the partitions on the way back to ``func`` are not judged.
     - bench ``test=resets`` (two rounds of 300 shift edges with events in flight and arbitrary data from the
       macro, then a return to ``func`` through both resets, checked against the model)
   * - M4
     - Release 1.4.1. In every earlier release, bursts of 8 events per strip on the strips' edge columns miss
       the sustained rate (0.433 events a cycle on the westmost columns): halo copies fill the neighbour's queue
       of 8 and hold dispatch, and an update at the queue head costs a job cycle.
     - high
     - Jobs and each halo's updates have queues of their own, with updates ordered against the jobs that reach
       their halo only (``plan.rst``, Partition and Throughput).
     - bench ``test=workload`` (cases A and B at 0.5652 events a cycle or more), ``test=halo_bank`` (7.0
       cycles), the model checks of every run, ``make model`` (halo model), and ``make r141-rate`` (cases A
       and B pass on release 1.4.1's RTL and fail on release 1.4's, ``runs/release_1_4_1_rate.rst``)
   * - M5
     - Release 1.4.1. The new queue's logic loads ``msg_ready``, and with the partition's 3.0 ns output budget
       its view arc grew from 2.11 to 3.08 ns. At the top it feeds the dispatch decision of all four strips
       (row F1 of the review), and the repair on the global routes crowded the north band until global routing
       failed.
     - high
     - The release 1.4.1 partition gives ``msg_ready`` an output budget of 6.0 ns, so the partition delivers it
       within 1.74 ns of its mean clock arrival (``constraints/corner_strip_1_4_1_func.sdc``).
     - sign-off timing of ``msg_ready`` in ``signoff/corner_strip_1_4_1.toml`` and the top's global route
       (``runs/release_1_4_1_layout.rst``)
