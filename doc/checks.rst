Verification checks
===================

Four checks look at what the other flows cannot see on their own: whether every scan chain of the routed
netlists shifts, whether the RTL leaves its resets with no unknown control output, whether the readout
rail carries its current within the technology's limits, and whether a partition's window ever reads slot 3
of a bank's frozen write list, which a formal proof rules out. Each check prints its progress as it runs and exits
non-zero on any failure, and a missing input, an unreadable line, a crash or a time-out counts as a failure.
Each has a negative case that plants one fault and passes only when the check fails on that fault.

Running
-------

=============================== ================================================================================
Target                          What it does
=============================== ================================================================================
``make checks``                 runs ``scan-flush``, ``reset-x`` and ``rail-em``, goes on after a failure, and
                                prints each verdict and time
``make checks-negative``        runs the negative cases of the three checks and of the flow's two checks below
                                the same way
``make scan-flush``             flushes the partition's chains, then the top's (``scan-flush-strip``,
                                ``scan-flush-top``)
``make reset-x``                runs the reset bench in four states
``make rail-em``                judges the readout rail's currents from the newest sign-off run
``make rail-em-rehearsal``      judges currents from OpenROAD's own grid analysis of both levels' layouts
``make formal``                 proves the frozen list's slot 3 empty at every merge (also run by CI)
``make formal-negative``        runs the proof's negative case, which must fail
``make cut-check-negative``     shows the flow's cut-resistance check passing on the kit and stopping on two
                                faults
``make correlation-negative``   shows ``make correlation`` failing without a routed layout
=============================== ================================================================================

Every check uses 4 threads at most (``CHECK_THREADS``) and writes under ``build/scan``, ``build/xprop``,
``build/rail`` and ``build/formal``. Inputs can be named on the make line; the defaults are given below.

Scan flush
----------

The check copies a level's routed DEF and the stitching report that the flow wrote with it
(``scan_chains.txt``), writes a netlist from the DEF with OpenROAD, and then:

1. traces each chain from ``scan_in[k]`` through buffers, hold delays and scan cells to ``scan_out[k]``. At the
   top, a partition's chain counts with the length traced in the partition's netlist. The trace must reach the
   chain's own output with no fork and no inversion, and its length must equal the report's;
2. builds a bench in Verilator with the partition's netlist linked into the top's, cells modelled from the
   kit's typical Liberty, the clock gates from ``tests/scan/clock_gate.v``, and the SRAMs and the readout macro
   as empty boxes;
3. holds ``test_mode``, ``scan_en``, ``rst_n`` and ``axi_rst_n`` at 1 and shifts a pseudo-random bit stream,
   one per chain, for 256 cycles more than the longest chain, with every register starting at a random value;
4. finds every delay at which ``scan_out[k]`` repeats ``scan_in[k]`` over at least 128 bits. A chain passes
   when that delay is its length and no other.

The Liberty reader leaves integrated clock gates out, which is why their model is written by hand. The netlist
writer renames the cells that share a net's name, since the bench's compiler refuses them; fillers, taps and
antenna diodes are dropped.

Defaults: ``SCAN_STRIP_DEF`` = ``build/corner_strip/final.def`` with ``build/corner_strip/scan_chains.txt``;
``SCAN_TOP_DEF`` = the first of ``final.def``, ``6_final.def`` and ``5_2_route.def`` in
``build/corner_detector``, with ``build/corner_detector/reports/scan_chains.txt``.

Last run, in the release run release-2 (commit 64e5de1, the layouts of strip-12 and top-17):

=========== ======================== ============== =====================================================
Level       Chains                   Build, shift   Result
=========== ======================== ============== =====================================================
partition   0 to 3: 747 cells each   31 s, <0.1 s   pass: each pattern back after exactly 747 cycles
top         0 to 15: 747 (partition  130 s, 0.1 s   pass: 747 cycles on bits 0 to 15, 780 on bits 16 to 19
            k on 4k to 4k+3);
            16 to 19: 780 each
=========== ======================== ============== =====================================================

The whole target took 174 s. The top's netlist holds 3,120 scan cells and each partition's 2,988, as the
reports list them, and the traces follow the reports' order.

Negative case, ``make scan-flush-negative``: a copy of the partition's netlist in ``build/scan/strip_broken``
has the scan input of cell 374 of 747 in chain 2 tied low. The trace stops after cell 373, no delay brings
chain 2's pattern back, and chains 0, 1 and 3 pass. It took 41 s.

Reset run
---------

The simulator runs the top RTL as ``design.json`` lists it, with the readout macro's bench model
(``tb/event_readout_model.sv``) in place of its black box and the kit's SRAM and clock gate models, in four
states from X. ``score_ready`` and every AXI input stay low, and ``axi_phase`` alternates from the start.

* ``rst_n`` is low at core edges 1 to 4, its minimum of 4 core cycles, and high from edge 5 (R).
* ``axi_rst_n`` is low at its AXI edges 2, 4, 6 and 8, its minimum of 4 AXI cycles, and high from edge 10.
* From edge A+2 = 3, ``score_valid`` and the macro's ``event_ready`` pin must be known, and low until R.
* From the second AXI edge after the first one that sees the reset (edge 6), ``s_axi_awready``,
  ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` must be known, and low while
  ``axi_rst_n`` is low.
* Once ``event_ready`` rises, every output port must be known for 64 more cycles. If it has not risen
  700 cycles after R, the run fails.

The bench turns the design's own assertions off until edge 3. Before the synchronized reset reaches the
partitions, every register is X, and the partitions' invariants then fail on X alone; from edge 3 they run.

Last run, in release-2 (commit 64e5de1): pass, in 2 s. ``event_ready`` rose 515 core cycles after R, within the
interface's 514 to 520, and no output bit was X or Z afterwards.

Negative case, ``make reset-x-negative``: a copy of ``rtl/top/event_egress.sv`` in ``build/xprop/negative``
loses the synchronous reset of ``score_valid``. The run fails with ``score_valid`` unknown from edge 3, and with
no other signal.

Readout rail current density
----------------------------

Sign-off writes each supply's currents to ``ir/NET.current.csv`` in its run folder, one line for each segment
and via in amperes, and the layout that it analysed to ``layout/final.def``. The check reads ``VDD_RO`` and
``VSS_RO`` from the newest folder under ``build/signoff*`` that has them, or from ``RAIL_RUN``, and compares each
line with the DCCURRENTDENSITY limit of its layer in the kit's technology LEF:

================= ============ ================= ============
Layer             mA per um    Cut layer         mA per cut
================= ============ ================= ============
Metal1            1.0          Via1 to Via4      0.4
Metal2 to Metal5  2.0          TopVia1           1.4
TopMetal1         15           TopVia2           10
TopMetal2         16
================= ============ ================= ============

A segment's width is the section of the net's metal through its middle: the net's special wires and pins in the
DEF, and the supply pins of its cells and macros from their LEFs. The solver also joins nodes inside one shape
at a slant; such a segment takes the narrower of its two sections. A via's cuts are those of the array at
either node, or where the two nodes' wires cross, since the solver may put a node off the via. Metal that is
not found is judged at the layer's minimum width and a via at one cut, and the count of such items is printed.
The check prints the worst ratio of each layer and fails above 1.0, on a layer without a limit, on a missing
file or net, and on any line it cannot read. Limits given as tables are interpolated in width. The kit gives
the cut limits per cut, and they are read so.

Last run, in release-2 (commit 64e5de1), on the currents of the top's whole sign-off
(``build/signoff/corner_detector``): pass. The worst ``VDD_RO`` item of 30 carries 3.01 mA on the 4 um
TopMetal2 strap, a ratio of 0.047, and the worst ``VSS_RO`` item of 7 carries 3.07 mA, 0.048. No via lies on
either rail.

The same script, run by hand on the partition's sign-off currents (run strip-08, ``--nets VDD VSS``), passes
as well: the worst item is a 0.26 um Metal1 pin finger at 0.092 of its limit, and every other layer stays
below 0.01.

``make rail-em-rehearsal`` runs the same check on currents from OpenROAD's own analysis of the routed layouts,
fed at the nets' pins, with the typical Liberty at an input activity of 0.1. These are not sign-off's figures.
At commit 7c98097:

* Top, ``build/corner_detector/final.def``: the readout macro draws 7.2 mW. The worst ``VDD_RO`` segment carries
  3.0 mA on the 4 um TopMetal2 strap, a ratio of 0.047, and the worst ``VSS_RO`` segment 3.1 mA, 0.048. No
  via lies on either rail.
* Partition of run strip-07, ``VDD`` and ``VSS`` over about 338,000 items: every layer stays below 0.70 but one
  ``VSS`` item on Metal1 at 1.32. It is the 0.26 um finger of the ground pin of ``clkbuf_0__00263_``, a buf_8
  at the root of a gated clock, where the solver injects the cell's whole 0.34 mA at one node. The rehearsal
  fails on it. Where sign-off's own currents show the same, look at that cell first.

Negative case, ``make rail-em-negative``: the small rail in ``tests/rail/over_limit`` carries 70 mA on a 4 um
TopMetal2 strap, where 64 mA is allowed. The check fails on that segment, ratio 1.094, and passes the rest.

Frozen write list proof
-----------------------

At a job's read edge, ``patch_window`` keeps a copy of each bank's write queue (the frozen list, slots 0 to 3)
and merges it into the window at ``stage[4]``. The proof shows that slot 3 of that list holds neither a set nor a
clear at the merge, in every bank and in every state reachable from reset. Slot 3 is filled only when a queue
holds four entries at a read edge. Room is counted before the edge's pop, so a queue can reach four entries only
at an edge without a pop, which is a read edge, and the next read is at least five edges later. This is why the
three mutants of the set and clear masks that act on slot 3 alone survive every bench run.

The bench ``tests/formal/frozen_slot_formal.sv`` takes ``surface_store`` and ``patch_window`` connected as
``corner_strip`` connects them (``tests/formal/store_window.sv``, which the proof of mutant 95 also reads), and
binds a checker into ``patch_window``. The RTL is read unchanged:

===================================== =========================================================================
Part                                  In the proof
===================================== =========================================================================
``surface_store``, ``patch_window``,  the RTL as committed
``clock_gate``, ``surface_ram``
head message, its bank masks,         free in every cycle, which covers every output of ``strip_queue``
``head_valid``
``win_ready``                         free in every cycle, which covers ``sobel_array``
bank read data                        free in every cycle (the SRAM macro is an empty box)
``rst_n``                             low through the first clock edge, then free, so resets in mid-stream
                                      are included
``test_mode``                         0, since in test mode the clock gates are open and the claim is not made
``sg13g2_slgcp_1``                    a latch open while the clock is low, ANDed with the clock, as in the
                                      kit's model (``tests/scan/clock_gate.v``, shared with the scan flush)
clock                                 one rising edge every two solver steps (``multiclock on``)
===================================== =========================================================================

The RTL's own assertions are left out of this job, because several of them judge the message fields, which are
free here. Induction on the claim alone does not close (it still fails at 60 steps): an unreachable state can
hold a full queue through the 512-cycle surface clear and read it at the first edge after. Five helper
invariants close it, and they are proved in the same run:

============================== ==================================================================
Assertion (each bank)          Holds in every state
============================== ==================================================================
``merged_slot_empty``          the claim: at ``stage[4]``, slot 3 holds no set and no clear
``queue_empty_in_clear``       the queue is empty until ``clear_done``
``queue_within_depth``         the queue holds 4 entries at most
``full_queue_after_read``      a queue of 4 entries is seen only after a read edge (``stage[1]``)
``frozen_count_below_depth``   while a job is in ``stage``, its frozen count is 3 at most
``frozen_last_slot_empty``     slot 3 is empty from ``stage[2]`` to ``stage[4]``
============================== ==================================================================

``make formal`` runs the proof (SymbiYosys, k-induction with Yices, 24 steps), and passes only on a completed
proof. A failed step, an unknown result, an error or the time limit (``FORMAL_TIMEOUT``, 1200 s) fails it. The
runs use two processes (``FORMAL_JOBS``) and write under ``build/formal``.

Last run, on the commit that moved the pair into ``tests/formal/store_window.sv``: proved by k-induction in 4 s,
base case and induction step both at 24 steps, with the same 24 assertions (six for each bank) as before.

Negative case, ``make formal-negative``: a copy of ``rtl/strip/surface_store.sv`` in
``build/formal/surface_store_mutant.sv`` counts room after the pop (``count - (count != 0) + needed``). A bounded
search with ABC's bmc3 to 1,060 steps, on the claim alone, fails ``merged_slot_empty`` at step 1,039, about 7
cycles after the surface clear, in 136 s. The last run failed it on bank 2. The first run, before the pair moved
into its own file, failed it on bank 0, and its trace showed the bank going from 3 to 4 entries at an edge with a
pop and two writes, the next edge reading it, and the write in slot 3 lying in the window. The target passes
only on that failure.

Hand-off read-back
------------------

``make handoff`` writes both levels' hand-off files into ``build/handoff`` and reads each back once: every
abstract with its two netlists in OpenROAD, every Liberty and constraint file in OpenSTA, and the top's timing
model against flat timing at each port, without derates, since a model carries none. The model may read up to
0.5 ns less slack than flat timing and at most 0.03 ns more; the two resets are shown but not judged, because
their bound is a ``set_max_delay`` that a check arc cannot carry. ``build/handoff/MANIFEST.rst`` lists each
file with its origin, hash and checks, and the model's figures. In release-2 (commit 64e5de1), on the layouts and
sign-off runs of that clean clone, all 16 checks passed, with the model between 0.341 ns pessimistic and 0.002 ns
optimistic at the slow corner. ``make handoff-negative`` fails each check on a damaged
copy: an abstract without ``VDD_RO``, a Liberty cut in half, the slow Liberty handed off as the fast one,
constraints on a missing port, and the fast model against slow flat timing.

Flow wire values
----------------

The flow times its stages with the platform's wire values, scaled per corner as sign-off scales its extraction,
and then sets each cut layer's resistance to the kit's value from the technology LEF (``load_wire_values`` in
``flow/lib/setup.tcl``). It reads each value back from the database and stops if one differs, and it stops if
the technology LEF gives no cut resistance. ``make cut-check-negative`` runs ``tests/wires/cut_check.tcl``
three times: on the kit's technology LEF the check must pass; with the cell LEF as the technology file it must
stop on "no cut resistance"; and with every via value written in ohms where the timer takes kilohms it must stop
on the first cut layer that holds the wrong value. ``make correlation-negative`` runs ``make correlation`` with
the top's build folder pointing to an empty place, which must fail on the missing routed layout.

Last run, at commit 057e8d4, which added both targets: the kit's values passed, the cell LEF stopped with
"no cut resistance", and the ohm values stopped with "Cont holds 22000.0 ohms after setting the kit's 22.0".
Both targets passed, in 1 and 2 s.

Mutant proofs
-------------

The top's mutants check (run top-17, ``build/signoff/corner_detector/mutants/mutants.csv``) leaves three
mutants that no bench run catches. Two of them are proved unobservable. For the third, the condition that
hides it is proved and checked in the bench:

====== ================================== ================================================== ================
Mutant Line                               Change                                             Answer
====== ================================== ================================================== ================
105    ``rtl/top/event_dispatch.sv:121``  ``candidate.owner != 2'd3`` stuck at 1 in          proof
                                          ``east_region``
95     ``rtl/strip/surface_store.sv:192`` ``pushes != 2'd0`` stuck at 1 in ``place_first``   proof
                                          of bank 1, slot 3
14     ``rtl/lib/region_ram.sv:18``       clock ``B_CLK`` of ``u_region_store.u_ram3``       proof of the
                                          inverted                                           condition, bench
                                                                                             check
====== ================================== ================================================== ================

================================ ===============================================================================
Target                           What it does
================================ ===============================================================================
``make mutant-proofs``           proves mutants 105 and 95 (``mutant-proof-dispatch``, ``mutant-proof-store``),
                                 proves the region memory clash absent (``mutant-proof-clash``) and runs the
                                 bench with its check (``mutant-clash-bench``)
``make mutant-proofs-negative``  runs the negative case of each (``mutant-refute-dispatch``,
                                 ``mutant-refute-store``, ``mutant-refute-clash``,
                                 ``mutant-clash-bench-negative``), which must fail
================================ ===============================================================================

Both targets write under ``build/mutant_proofs`` and use 4 threads at most. The proofs run on one.

Proofs of mutants 105 and 95
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each proof writes a copy of the frozen RTL file into its folder under ``build/mutant_proofs`` with the one line
changed, and stops if that line is not found exactly once. ``tests/mutants/miter.tcl`` elaborates the module
from the committed RTL and again from the copy, each flat in Yosys, and joins them in a miter whose output
rises when any output of the two differs. ABC's ``dprove`` then shows that the output never rises: it pairs the
registers that stay equal (signal correspondence) and closes the rest by induction. The target passes only on
"Networks are equivalent". Any other end, an error, or the time limit (``MUTANT_TIMEOUT``, 1800 s) fails it.

=============================== ===============================================================================
Part                            In the proof
=============================== ===============================================================================
module and mutant               the RTL as committed, and the copy with one line changed
inputs, ``rst_n`` among them    free in every cycle and the same for both sides, so resets in mid-stream are
                                included
power-up                        every register and clock gate latch at 0 on both sides
``test_mode``                   0 (the bench and the mutants check hold it there)
clock                           one rising edge every two solver steps, the clock gates read as in
                                ``tests/scan/clock_gate.v``
surface bank (95 only)          an empty box whose read data is one free input that both sides read; its
                                address, enables, data and mask are compared as outputs
=============================== ===============================================================================

The RTL's own assertions are left out, because they judge the free inputs.

Mutant 105 is proved on ``event_dispatch`` alone, output by output. With owner 3 no strip is east of the owner,
so no message register's clock gate opens for the east update, and the changed flag reaches only the data input
of strip 0's register behind a closed gate. In test mode every gate is open, and that register then takes the
east update while its valid flag stays low. The claim is therefore made with ``test_mode`` at 0.

Mutant 95 loads slot 3 of bank 1 without a push. That happens only when the queue's base after the pop is 3, so
the count after that edge is 3 and the slot lies beyond it. The window reads a slot only below the frozen count,
and a push that brings the count to 4 writes slot 3 first. ``surface_store`` alone shows every slot at its
``pending`` output, where the two sides do differ, so the proof pairs it with ``patch_window``, the only reader
of ``pending``, as ``corner_strip`` does (``tests/formal/store_window.sv``). Every other output of the two
modules and every bank pin is compared. The copy changes the line only for bank 1, slot 3
(``(bank == 1 && slot == 3) || pushes != 2'd0``), as the mutant did.

The project's equivalence checker was tried first (``tools/README.rst``). It takes a reference of the RTL only
as the golden side, so the mutant had to be synthesized before it could be compared. It then compares paired
registers at their data pins: on mutant 105 it reported a difference at strip 0's message register with
``test_mode`` free, and with ``test_mode`` held at 0 a difference in strip 2's event word, which the mutant
can't reach, beside 60 registers that synthesis had merged. It has no way to learn that a state can't be
reached, which mutant 95 needs. Yosys and ABC compare the two RTL texts directly, with no synthesis between,
and prove both.

Region memory clash
~~~~~~~~~~~~~~~~~~~

Mutant 14 writes a region SRAM on the falling edge, half a cycle early. The port B inputs are outputs of
registers of the rising edge before, so the early write carries the address, data and mask of the next rising
edge, and only a read of the same word at that next edge could see the difference. A proof of the inverted
clock itself would need a model of the dual-port SRAM's contents, which is out of reach here, so the second
half of the argument is proved and checked instead.

``tests/mutants/region_clash_check.sv`` is bound into every ``region_ram`` and fails at any rising edge where
both ports are enabled with one address. ``make mutant-proof-clash`` proves on ``region_store``
(``tests/mutants/region_clash.sby``, SymbiYosys, k-induction with Yices at 12 steps) that it never fails from
reset on, with the macro an empty box, ``test_mode`` at 0, the reset low through the first edge and free after,
and every event on the sensor (x below 640, y below 480), as ``doc/interface.rst`` promises of the readout macro.
``make mutant-clash-bench`` builds the bench with the same check in ``build/mutant_proofs/clash_sim`` and runs
the twelve entries of ``make sim``. Each must end in ``BENCH PASS`` with no report from the check. That the
port B inputs hold from one rising edge to the next is read from ``rtl/top/region_store.sv`` and is not checked.

Last runs
~~~~~~~~~

At commit 334d852, which added the targets, ``make mutant-proofs`` passed in 138 s:

=============================== =========== ==================================================================
Target                          Time        Result
=============================== =========== ==================================================================
``mutant-proof-dispatch``       1 s         equivalent: the miter's 1,938 flip-flops all paired by signal
                                            correspondence at one induction step
``mutant-proof-store``          86 s        equivalent: 4,268 flip-flops, all paired at the second step
``mutant-proof-clash``          8 s         proved by k-induction, base case and induction step at 12 steps
``mutant-clash-bench``          12 s        12 of 12 runs pass, no clash
=============================== =========== ==================================================================

The bench was up to date. Building it with the check takes about 130 s (131 s in the run before).

Negative cases, ``make mutant-proofs-negative`` at the same commit, which passed in 766 s:

* ``mutant-refute-dispatch`` keeps the owner test but against owner 0 (``candidate.owner != 2'd0``). A bounded
  search with ABC's bmc3 fails at step 1, the first rising edge: an entry of owner 0 in column 4 loads strip 1's
  halo message in the RTL and not in the mutant. It took under a second.
* ``mutant-refute-store`` places every push of bank 1 in slot 3 as well (``base == WRITE_COUNT_BITS'(slot)`` stuck
  at 1 for that slot). The search fails at step 1,033, cycle 517, a few cycles after the surface clear. Its
  heads give bank 1 a clear and a set at once, the case in which this mutant puts the clear into slot 3 where
  the set belongs. It took 713 s.
* ``mutant-refute-clash`` lets events off the sensor. A bounded search fails the check at step 5, with an
  event in row 15 of the regions (y of 480 or more), which has no pointers, so two events there can take one
  slot and read the word just written. It took 7 s.
* ``mutant-clash-bench-negative`` runs ``tests/mutants/region_clash_tb.sv``, which reads word 5 while writing
  word 6, then reads and writes word 7 at one edge. The check passes the first edge and stops the run at the
  second.

Release 1.4.1
~~~~~~~~~~~~~

Release 1.4.1 replaces the strip queue with a job queue and one update queue for each halo, and the surface
store takes the message that the queue offers in place of its head. The mutants checks of both levels
(``signoff/corner_detector_1_4_1.toml`` and ``signoff/corner_strip_1_4_1.toml``, mutant numbers as in their
``mutants.csv``) left these survivors:

===== ========= ================================== ============================================= ================
Level Mutant    Line                               Change                                        Answer
===== ========= ================================== ============================================= ================
top   15        ``rtl/lib/region_ram.sv:18``       clock ``B_CLK`` of ``u_region_store.u_ram3``  clash proof and
                                                   inverted, the case of mutant 14               bench check
top   26        ``rtl/strip/patch_window.sv:286``  set mask of strip 0, bank 0, slot 3           frozen-list
                                                                                                 proof
part. 9, 15     ``rtl/strip/patch_window.sv:286``  set and clear masks of slot 3 (banks 1 and 3) frozen-list
                and ``287``                                                                      proof
top   94        ``rtl/strip/strip_queue.sv:197``   enable of entry 3 of strip 3's east update    proof
                                                   queue stuck at 0
top   95        ``rtl/strip/strip_queue.sv:197``   write pointer test of entry 4 of strip 0's    proof
                                                   west update queue stuck at 0
top   97        ``rtl/strip/surface_store.sv:197`` ``pushes != 2'd0`` stuck at 1 in              proof
                                                   ``place_first`` of bank 1, slot 3
part. 99        ``rtl/strip/patch_window.sv:68``   ``!win_valid`` stuck at 0 in ``window_free``  bench, killed
part. 102       ``rtl/strip/strip_queue.sv:257``   ``head_valid`` stuck at 1 in ``east_first``   open
===== ========= ================================== ============================================= ================

The slot of mutants 26, 9 and 15 is the one whose ``slot_data`` register, named by its clock gate in the
mutated netlist, feeds the frozen field. The proofs read the patched sources in ``build/r141/src``:

====================================== ==========================================================================
Target                                 What it does
====================================== ==========================================================================
``make r141-mutant-proofs``            proves that dispatch sends no update to a halo without a neighbour
                                       (``r141-mutant-proof-halo``), mutants 95, 94 and 97
                                       (``r141-mutant-proof-queue0``, ``-queue3``, ``-offer``) and the frozen
                                       list's slot 3 empty (``r141-mutant-proof-frozen``); checks that the region
                                       memory sources are those of ``rtl/``, runs the clash proof and the
                                       release 1.4.1 bench with the clash check (``r141-mutant-clash-bench``)
``make r141-mutant-proofs-negative``   runs the negative case of each, which must fail
====================================== ==========================================================================

Mutants 94 and 95 stop a gate of an update queue that has no neighbour behind it. The proof has two parts.
``tests/mutants/halo_edge.sby`` proves by k-induction on ``event_dispatch`` that a message register offers
strip 0 no update for its west halo and strip 3 none for its east halo. The halo is bit 7 of the set column, or
of the clear column when the update carries no set, as ``strip_queue`` reads it. Then ``strip_queue`` is
compared with each mutant as above, with a bench that holds that bit for updates as proved
(``tests/mutants/queue_strip0_bench.v``, ``queue_strip3_bench.v``). The stopped gate's enable is then 0 on both
sides. Mutant 97 is the case of mutant 95 above with the offered message in place of the head, and the same
argument holds: the window reads a slot only below the frozen count. Its pair
(``tests/formal/store_window_1_4_1.sv``) keeps the offered message and the head job apart, since an update can
be offered while a job waits. ``tests/formal/frozen_slot_1_4_1.sby`` runs the frozen-list proof on that pair,
with the checker and invariants of ``frozen_slot_formal.sv``. ``region_ram``, ``region_store`` and
``clock_gate`` are unchanged in release 1.4.1, so the clash proof holds for mutant 15 as it is.

The proofs take these inputs and nothing more:

================================= ===============================================================================
Part                              In the proofs
================================= ===============================================================================
``test_mode``                     0, the value that the interface gives it in ``func``
``rst_n``                         low through the first clock edge, then free; the halo proof starts from any
                                  register state, so a return from scan through a reset is included
dispatch inputs                   free: the entries, ``order_full`` and every strip's ``msg_ready``
queue inputs (94, 95)             free, but for the halo bit of an update, held as the halo proof shows
store and window inputs (97)      free: the offered message and its bank masks, the head job, ``win_ready``
                                  and the bank read data
================================= ===============================================================================

Mutant 99 holds a job out of an empty window while the Sobel stage is busy, so a job that arrives within one
job of the one before reads up to 5 cycles late. The ``latency`` run now offers pairs of events to each strip,
the second 1 to 12 cycles after the first. The second must be scored at 27 cycles plus the cycles by which it
follows the first by less than 7, one job at P = 7. The RTL gives 33 down to 27, and 27 from 7 cycles apart on.
With the mutant applied to a copy of the sources, the run failed on strip 0 at 6 cycles apart (33 edges,
expected 28) and at 7, 8 and 9 (32, 31 and 30, expected 27).

Mutant 102 is left open. With no job at the head and an update ready in each halo, the RTL writes the west one
first and the mutant the halo of the job last read. No data changes, but the order can move the read of a later
job by a cycle. In a stream built for it in the top bench (strip 1, its west updates held behind a job and
slowed by a full bank), strip 1's ``res_valid`` rose one cycle earlier with the mutant, so the partition's
ports can tell it apart and no proof can close it. At the top's pins the word stayed behind the neighbour's
jobs, whose updates the stream needs, in every one of about 430 variants tried. A test that kills it would have
to fix which halo goes first with no job at the head, which no document states.

With the sources of the new bench patch, ``make r141-mutant-proofs`` passed in 105 s, the bench with the clash
check being up to date (building it took 93 s):

================================ ========= ======================================================================
Target                           Time      Result
================================ ========= ======================================================================
``r141-mutant-proof-halo``       1 s       proved by k-induction, both claims
``r141-mutant-proof-queue0``     4 s       equivalent: 3,064 flip-flops, all paired at one induction step
``r141-mutant-proof-queue3``     4 s       equivalent: 3,064 flip-flops, all paired at one induction step
``r141-mutant-proof-offer``      46 s      equivalent: 4,268 flip-flops, all paired at the second step
``r141-mutant-proof-frozen``     3 s       proved by k-induction, 24 assertions at 24 steps
``r141-mutant-proof-clash``      4 s       sources unchanged, proved by k-induction at 12 steps
``r141-mutant-clash-bench``      30 s      12 of 12 runs pass at 8.0 ns, no clash
================================ ========= ======================================================================

Negative cases, ``make r141-mutant-proofs-negative``, which passed in 554 s:

* ``r141-mutant-refute-halo`` makes the claim of strip 1's west halo, whose neighbour is strip 0. It fails at
  step 3, in under a second.
* ``r141-mutant-refute-queue0`` and ``-queue3`` stop the same entry of the other halo's queue, which the
  neighbour fills. The search fails at cycles 6 and 5, in 2 s and 1 s.
* ``r141-mutant-refute-offer`` places every push of bank 1 in slot 3 as well. It fails at step 1,033, cycle 517,
  after the surface clear, in 401 s.
* ``r141-mutant-refute-frozen`` counts room after the pop. ``merged_slot_empty`` fails at step 1,039 on banks 0
  and 3, in 106 s.
* ``r141-mutant-refute-clash`` runs ``mutant-refute-clash`` and ``mutant-clash-bench-negative`` on the unchanged
  region memory sources. The search fails at step 5 and the bench stops at the clash, as before.

Rerun with the new bench (``--only lock,design,bench,coverage,mutants``), the partition's mutants check catches
mutant 99 in the ``latency`` run and keeps every other verdict, and the top's verdicts are unchanged.

Mutants that one bench case kills
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some one-line faults pass every run of the releases' benches, and a case of the release 1.4.1 bench kills them.
``make bench-mutants`` plants each in a copy of release 1.4.1's patched sources under ``build/bench_mutants``,
runs its case on the sources, where it must pass, and on the copy, where the log must end in ``BENCH FAIL`` with
at least one error of the kind that its entry names (``mk/top_grade_1_4_1_mutants.mk``); a copy that does not
build or run is no catch. ``make bench-mutants-negative`` judges the first entry by a case that cannot catch it
and passes only when the target then fails. CI runs both. ``rtl/strip/harris_score.sv`` is the same file in
every release, but the benches of releases 1.0 to 1.4 are locked and have no such case.

=========== ================================== ================================================ ===============
Name        Line                               Change                                           Case
=========== ================================== ================================================ ===============
score_carry ``rtl/strip/harris_score.sv:77``   ``carry_high = middle(...) + 1`` becomes ``- 1`` ``score_range``
=========== ================================== ================================================ ===============

``score_carry``: the score multiplier reduces its 16 partial products to a sum word and a carry word, and keeps
of each only the bits that the tree can set, from bounds that follow every operand's bit span down the tree.
The mutant takes the carry's upper bound one below the middle of three spans instead of one above, so the carry
word keeps bits 7 to 38 instead of 7 to 42. Of the four products on the multiplier only K trace\ :sup:`2` can
reach 2\ :sup:`39`: Sxx Syy and Sxy\ :sup:`2` stay below 2\ :sup:`25` and trace\ :sup:`2` below
2\ :sup:`27`. At a trace of 4096 that takes K from 0x8000. The ``boundaries`` run's stripes give a trace of
exactly 4096, at K's reset value 0x0A3D, and a trace that is a power of two squares to a single bit, whose
partial products never share a column and form no carry at any K.

The case ``score_range`` (``eco/release_1_4_1/3_score_range_bench.patch``, run at the end of ``boundaries``, or
alone as ``+test=score_range``) writes K = 0xFFFF, 0xF0F0, 0xC000 and 0x8000 in turn and offers 12 windows at
each: the stripes of the ``boundaries`` run, vertical and horizontal in turn, with each event but the centre
kept at 95 %, so that the trace stays close to 4096 and is seldom a power of two. Each window is centred on a
region corner of its own, 64 pixels from the next (x 64 to 576, y 64 to 384), so no region holds events of two
windows. The case then writes K back to 0x0A3D. The bench checks every scored word against the model, as in
every run.

Run bm-01 (``runs/bench_mutants_01.rst``), at commit 05f5cc0: ``make bench-mutants`` passed in 4 s. The case
passed on the sources and failed on the copy with 4 errors, the bench's limit, the first at the centre of the
first window (score -31718, expected -32768). ``make bench-mutants-negative`` passed in 3 s: judged by
``test=latency``, the mutant passes and the target fails. By hand, the twelve runs of the benches of releases
1.0, 1.1 and 1.4 and of release 1.4.1's before the case all passed on the mutant, and the twelve runs of the
release 1.4.1 bench with the case passed on the sources.

Release 1.1
-----------

The checks above run on release 1.1 through ``make eco-checks`` at commit 4d1179d (the ECO's stages now
stand in ``mk/retired``), which takes the ECO's layout, its stitching
report and the patched RTL (``build/eco``), and the readout rail from the ECO's sign-off run. The flush then
traces the four chains that the new registers joined at their new lengths. ``make eco-flat-timing`` times
both levels flat on the ECO's layout.

``make count-proof`` proves the two counts and the EVENTS and CORNERS read on the patched ``event_counter``
and ``control_regs`` (``tests/formal/event_counter.sby``), because no bench run takes a count past 0x10040.
By k-induction, from any state, every bit of both counts follows the counting rule, a clear reaches the
counts at the first core edge after its handshake and no other, and an EVENTS read returns the event count
and loads CORNERS with the corner count in all 32 bits. A cover task reaches a wrap, a clear with a delivery
and a read with bit 31 set. ``make count-proof-negative`` writes two broken copies at run time, a count that
drops its top bit and a read that drops bit 20 of EVENTS, and each must fail.

At commit 2e52049, on the layout of run eco-10:

=============================== ================================================================================
Check                           Result
=============================== ================================================================================
``make eco-checks``             scan flush: all 20 chains give the pattern back after their length (chains 16 to
                                19 at 806, 809, 809 and 809 cells); reset run and readout rail pass (worst
                                current ratio 0.048)
``make eco-flat-timing``        every mode and corner passes; worst setup +0.684 ns (func, slow), worst hold
                                +0.055 ns (shift, fast)
``make count-proof``            proved by k-induction, three covers reached, in under 5 s
``make count-proof-negative``   both broken copies fail with a counterexample
=============================== ================================================================================

Release 1.2
-----------

The checks above run on release 1.2, the 125 MHz grade, through ``make grade-checks``, which takes the
grade's own layout and stitching report (``build/corner_detector_125``), the four-state reset run of the
release 1.1 RTL as the grade's design description lists it, and the readout rail from the grade's sign-off
run. ``make grade-flat-timing`` times both levels flat, from the sign-off runs of the grade's two
configurations, by the grade's functional constraints at 8.0 ns. The counts' proof is that of release 1.1,
whose RTL the grade keeps. ``make grade-watch WATCH_STAGE=STAGE`` lists the worst setup slack of the
dispatch, pointer table, region read register, count and region memory input endpoints at a stage, and where
the region memories' clocks stand against their read registers (``runs/grade_125.rst``); it stops with an
error where a group matches no pin. The generator of the grade's design descriptions
(``flow/lib/grade_design.py``) refuses a description whose bench runs already set a period, and one that
names other clocks than ``clk``: given the grade's own description, and a copy of ``design.json`` with a
second clock, it stopped with exit 1 and said why. ``make grade-flat-timing GRADE_SIGNOFF_RUN=build/missing_run``
fails with ``grade-flat-timing: FAIL: no sign-off run in build/missing_run``.

At commit 063dbf3, on the layout of run g125-03:

=============================== ================================================================================
Check                           Result
=============================== ================================================================================
``make grade-checks``           scan flush: all 20 chains give the pattern back after their length (chains 16 to
                                19 at 808, 808, 808 and 809 cells); reset run and readout rail pass (worst
                                current ratio 0.048)
``make grade-flat-timing``      every mode and corner passes; worst setup +0.307 ns (func, slow), worst hold
                                +0.046 ns (func and shift, fast)
=============================== ================================================================================

Release 1.3
-----------

The checks above run on release 1.3 through ``make r13-checks``, which takes both levels' own layouts and
stitching reports (``build/corner_strip_1_3``, ``build/corner_detector_1_3``), the four-state reset run of
the release 1.1 RTL and the readout rail from the top's sign-off run. ``make r13-flat-timing`` times both
levels flat from their sign-off runs, by the grade's functional constraints.

``make r13-spare-check`` holds a saved stage of each level to the spare plan (``flow/lib/spare_check.tcl``;
``SPARE_STRIP_STAGE`` and ``SPARE_TOP_STAGE`` choose the stages, ``final`` and ``7_eco`` by default). It
counts the clusters against the floorplan's figure (35 and 40) and each cluster's 16 cells by role and
master, all fixed; it checks every spare gate input on its own cluster's ties and every gate output open,
each spare flop's D and reset on its ties, its clock traced through the tree's buffers and inverter pairs to
its own cluster's gate, and its scan enable to ``scan_en``; each clock gate's enable on the high tie, its
test enable on ``test_mode`` and its clock traced back to ``clk`` without passing another clock gate; every
chain traced from ``scan_in`` to ``scan_out`` with each spare flop on one; and the reach, sampling every row
of the partition or of the top's bands every 4.8 um. It reports the spares' area and the level's cell area
with and without them. ``make r13-spare-check-negative`` runs the partition's check with one cluster
removed and with one spare gate input left floating, in the session only; both must fail.

``make handoff HANDOFF_RELEASE=1.3`` adds one read-back check: ``tests/handoff/readback.py chains`` traces
every chain of both levels in the hand-off netlists of release 1.3 and of release 1.2 (through buffers, delay
cells and inverter pairs), and fails where a chain breaks, branches, loops or changes its ports; the lengths
and their difference are reported, not judged. Given release 1.2's netlists against release 1.0's, it
passed (top chains +28 and +29 cells); given a copy of the top netlist with one scan cell's SCD tied low, it
failed with ``chain from scan_in[17] breaks after ... cell 403``.

At commit bc8ae13, on the layouts of r13-strip-02 and r13-top-16:

===================================== ==========================================================================
Check                                 Result
===================================== ==========================================================================
``make r13-checks``                   scan flush: all 20 chains give the pattern back after their length
                                      (partition chains 764, 765, 764 and 765 cells, top chains 16 to 19 at 828,
                                      828, 828 and 829); reset run and readout rail pass (worst ratio 0.048)
``make r13-flat-timing``              every mode and corner passes; worst setup +0.340 ns (func, slow), worst
                                      hold +0.052 ns (shift, fast)
``make r13-spare-check``              both levels pass: 35 and 40 clusters, 70 and 80 spare flops on the chains,
                                      reach 137.2 and 138.6 um, spares 9,843 and 11,249 um2
``make r13-spare-check-negative``     the removed cluster fails the count (34 of 35), a chain (22 spare flops on
                                      none) and the reach (290.8 um); the floating input fails the ties
                                      (``spare_m_c00_r00_nand2_0/A is on no net``)
``make handoff HANDOFF_RELEASE=1.3``  18 of 18 read-back checks pass, the chain comparison among them
===================================== ==========================================================================

Release 1.4
-----------

The checks above run on release 1.4 through ``make r14-checks`` at commit 4d1179d (the metal change's
stages now stand in ``mk/retired``), which takes release 1.3's partition and the
release 1.4 top's layout with release 1.3's stitching report, since the chains are unchanged, the four-state
reset run of the patched RTL and the readout rail from the top's sign-off run. ``make r14-flat-timing`` times
the release 1.4 top flat with the release 1.3 partition, from their sign-off runs.

``make r14-eco-check`` simulates the final netlist of the release 1.4 top against the patched synthesis over
65,536 random patterns, registers and ports paired by name and CTRL and its gate by the spares that build
them (``flow/lib/spare_eco.py``, stage ``check``), and fails where any register, clock gate, macro or output
takes another value. It then runs release 1.3's netlist the same way, which must fail.

``make r14-spare-check`` runs the spare check on the release 1.4 top with the list of used spares that the
change writes (``reports/used_spares.txt``): each used gate must have every input on a driven net other than
its cluster's ties and its output read, the used flop its D driven and its reset on the high tie, and the used
clock gate its enable driven and its clock traced to the register clock gate; every other spare is checked as
in release 1.3. The report gives the used and left cells of each cluster. ``make r14-spare-check-negative``
adds a tied ``xor2`` to the list, which must fail.

``make handoff HANDOFF_RELEASE=1.4`` compares the top's views and both levels' chains with release 1.3's,
and then writes the mask list: ``flow/lib/gds_xor.py`` compares every cell below the top by content and the
cells placed in the top, and XORs the top's own shapes, flattened one level so that vias count, layer by
layer; it fails where a cell below the top or a placed cell differs or where a layer other than Metal1 to
Metal5 and Via1 to Via4 has XOR area. The list must equal ``views/1.4/mask_list.txt``, and the partition's
GDS must equal release 1.3's byte for byte. ``make r14-masks-negative`` runs the XOR with Metal5 taken off
the allowed layers, which must fail. ``make r14-splice-negative`` gives the splice a changed net routed on
TopMetal1, which must fail.

On the layout of run r14-01:

===================================== ==========================================================================
Check                                 Result
===================================== ==========================================================================
``make r14-checks``                   scan flush: all 20 chains give the pattern back after their length
                                      (partition chains 764 and 765, top chains 828, 828, 828 and 829); reset run
                                      and readout rail pass (worst ratio 0.048)
``make r14-flat-timing``              every mode and corner passes; worst setup +0.340 ns (func, slow), worst
                                      hold +0.020 ns (shift, fast)
``make r14-eco-check``                passes on release 1.4; release 1.3's netlist fails at the 11 changed inputs
``make r14-spare-check``              passes: 40 clusters, 42 used spares (40 gates, a flop and its clock gate)
                                      in use, the rest tied and open, reach 138.6 um
``make r14-spare-check-negative``     fails on the tied ``spare_s_c07_r00_xor2`` (inputs on the low tie, output
                                      read by nothing)
``make handoff HANDOFF_RELEASE=1.4``  18 of 18 read-back checks pass; only Metal2 to Metal5 and Via1 to Via4
                                      differ; the partition's GDS is release 1.3's
``make r14-masks-negative``           fails with ``Metal5 (67/0)`` outside the allowed layers
``make r14-splice-negative``          fails with ``a has shapes on TopMetal1, TopVia1``
===================================== ==========================================================================

Release 1.4.1
-------------

The checks above run on release 1.4.1 through ``make r141-checks``, which takes both release 1.4.1 layouts and
their stitching reports, the four-state reset run of the release 1.4.1 RTL and the readout rail from the top's
sign-off run. ``make r141-flat-timing`` times both levels flat from their sign-off runs, and also times the
paths through the clears of the three port registers that the release mends: ``event_ready``, cleared by the
synchronized core reset, and ``s_axi_bvalid`` and ``s_axi_rvalid``, cleared by the register reset pin. The
timer leaves clear-to-output arcs out unless asked, so these paths are timed with the arcs on, each register
or macro pin that they reach by its slack, and each port that such a register drives by its delay from the
clear's source, which must be within the reset pins' bound of 4.0 ns. A named register with no such path
fails. ``make r141-flat-clear-negative`` runs the slow ``func`` session with that bound at 1.0 ns, which must
fail. ``make r141-spare-check`` checks both levels' spares as for release 1.3, and ``make r141-mutant-proofs``
holds the proofs of the release 1.4.1 mutants (Mutant proofs above).

At commit ce529f2, on the layouts of runs r141-strip-02 and r141-top-13:

=================================== ==========================================================================
Check                               Result
=================================== ==========================================================================
``make r141-checks``                scan flush: all 20 chains give the pattern back after their length
                                    (partition chains 898 and 899 cells, top chains 828 and 829); reset run
                                    passes (``event_ready`` rose 515 cycles after the release); readout rail
                                    passes (worst current ratio 0.048)
``make r141-flat-timing``           every mode and corner passes; worst setup +0.005 ns (func, slow), worst
                                    hold +0.043 ns (func and shift, fast); the valids 1.724 and 2.263 ns after
                                    the pin, every path through ``event_ready``'s clear +0.230 ns or more
``make r141-flat-clear-negative``   fails at the 1.0 ns bound, -1.263 ns
``make r141-spare-check``           passes at both levels: 35 and 40 clusters, reach 137.2 and 138.6 um
``make handoff HANDOFF_RELEASE=``   18 of 18 read-back checks pass; the top's pins and outline are release
``1.4.1``                           1.4's, and the partition chains are 133 or 134 cells longer than
                                    release 1.3's
=================================== ==========================================================================
