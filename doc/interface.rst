Interface specification
=======================

The corner detector scores every event of the VGA event sensor with the Harris measure over a 9x9 patch of a
binary event surface, and sends the scored events, in the order in which the readout macro delivered them, to
the output and control block at the south edge. This document gives everything that is seen at the ports and
registers of the top level ``corner_detector`` and of the partition ``corner_strip``. You can verify the block
from it and from the reference model in ``model/``, which follows it.

Clocks and modes
----------------

=========== =============================================== ============ =============
Clock       Source                                          ``func``     ``shift``
=========== =============================================== ============ =============
``clk``     port ``clk``                                    8.695 ns     40 ns
``axi_clk`` clock gate on ``clk``, open every second cycle  17.39 ns     40 ns
=========== =============================================== ============ =============

Both clocks are synchronous. The output and control block drives ``axi_phase`` high in every core cycle that
ends with a rising edge of its own AXI clock. The block gates ``clk`` so that ``axi_clk`` rises on exactly the
same core edges as the neighbour's AXI clock. In other words, if ``axi_phase`` is high from core edge E0 to
E1, then ``axi_clk`` rises at E1, E3, E5 and so on. ``axi_phase`` must alternate in every core cycle, including
through either reset. The gate's enable is a register without reset, so no reset changes the phase.

The mode ``shift`` holds ``test_mode`` and ``scan_en`` at 1. The clock gate is then open, ``axi_clk`` equals
``clk``, the reset synchronizers are bypassed, and every register shifts at 25 MHz. In ``func``, ``test_mode``
and ``scan_en`` are 0.

Data formats
------------

Event (40 bits), as the readout macro delivers it:

======== ============ ====================================
Bits     Field        Range
======== ============ ====================================
[9:0]    x            0 to 639
[18:10]  y            0 to 479
[19]     polarity     0 or 1
[39:20]  timestamp    any
======== ============ ====================================

The macro never presents x above 639 or y above 479, and the block's behaviour for such an event is not
specified.

Scored event (64 bits), on ``score_data``:

======== ============ ==================================================
Bits     Field        Meaning
======== ============ ==================================================
[39:0]   event        the event as accepted, unchanged
[40]     corner       1 when score is greater than THRESHOLD (signed)
[56:41]  score        signed 16-bit Harris score, saturated
[63:57]  sequence     number of events accepted before it since the last core reset, modulo 128
======== ============ ==================================================

Event surface
-------------

The block keeps a binary surface of 640 x 480 pixels. After a core reset every pixel is 0. The sensor is cut
into 300 regions of 32 x 32 pixels (20 across, 15 down). Each region remembers the addresses of its 16 most
recent events in arrival order.

For each accepted event at pixel (x, y), in arrival order:

1. If its region already holds 16 addresses, the oldest address is removed from the region's list, and that
   pixel is cleared to 0 (the event's *clear*).
2. The event's own address is added to the list, and its pixel is set to 1 (the event's *set*).

The clear is always applied before the set. An event at the very address that it evicts therefore leaves its
pixel at 1. A pixel that two entries of a region hold is cleared when the older entry leaves, although the newer
entry still holds it. It is set again only by a later event at that pixel. This is the stated rule and not a
fault: an exact count per pixel would cost the region store five more cycles of latency.

Score
-----

The window of event n is the 9 x 9 patch of the surface centred on the event's pixel, taken after the clear
and set of every event from the first one after reset up to and including event n, and after none of a later
event. Pixels outside the sensor (x below 0 or above 639, y below 0 or above 479) read as 0.

With p(u, v) the window pixel at column offset u and row offset v (both -4 to 4, v growing southwards, that is
with y), the gradients at each of the 49 positions (u, v) with u and v from -3 to 3 are::

  Ix(u,v) = p(u+1,v-1) + 2 p(u+1,v) + p(u+1,v+1) - p(u-1,v-1) - 2 p(u-1,v) - p(u-1,v+1)
  Iy(u,v) = p(u-1,v+1) + 2 p(u,v+1) + p(u+1,v+1) - p(u-1,v-1) - 2 p(u,v-1) - p(u+1,v-1)

The weights are w(u, v) = g(u) g(v), with g(-3..3) = 1, 2, 3, 4, 3, 2, 1. The sums, all exact integers, are::

  Sxx = sum w Ix^2        0 to 4096
  Syy = sum w Iy^2        0 to 4096
  Sxy = sum w Ix Iy       -4096 to 4096
  det   = Sxx Syy - Sxy^2
  trace = Sxx + Syy       0 to 8192
  R     = det - floor(K trace^2 / 65536)
  score = R >> 8, arithmetic (rounded towards minus infinity), saturated to -32768 .. 32767
  corner = score > THRESHOLD, both signed 16-bit

K is the unsigned 16-bit value of the register K, which is k in units of 1/65536.

Order and events in flight
--------------------------

Scored events leave in exactly the order in which their events were accepted. Each event uses one value of K and
one value of THRESHOLD. An event accepted after the write response (``s_axi_bvalid`` and ``s_axi_bready`` both
high) of a write to K or THRESHOLD uses the new value. An event that is in flight during the write may use the old
or the new value, but never a mix of their bits.

Ports of ``corner_detector``
----------------------------

South edge, west to east, followed by the north edge. Directions are seen from the block. Inputs in
``func`` are timed against ``clk`` unless the table names ``axi_clk``.

======================= ===== ======= ========================================================
Port                    Dir   Width   Function
======================= ===== ======= ========================================================
``rst_n``               in    1       core reset, active low, asynchronous
``axi_rst_n``           in    1       register reset, active low, asynchronous
``test_mode``           in    1       1 in scan modes: clock gates open, synchronizers bypassed
``scan_en``             in    1       1 to shift the scan chains
``scan_in``             in    20      chain inputs: partition k on bits 4k to 4k+3, top on 16 to 19
``scan_out``            out   20      chain outputs, numbered as ``scan_in``
``axi_phase``           in    1       high in each core cycle that ends with an AXI clock edge
``s_axi_awaddr``        in    8       write address (``axi_clk``)
``s_axi_awvalid``       in    1       (``axi_clk``)
``s_axi_awready``       out   1       (``axi_clk``)
``s_axi_wdata``         in    32      (``axi_clk``)
``s_axi_wstrb``         in    4       byte strobes (``axi_clk``)
``s_axi_wvalid``        in    1       (``axi_clk``)
``s_axi_wready``        out   1       (``axi_clk``)
``s_axi_bresp``         out   2       OKAY (00) or SLVERR (10) (``axi_clk``)
``s_axi_bvalid``        out   1       (``axi_clk``)
``s_axi_bready``        in    1       (``axi_clk``)
``s_axi_araddr``        in    8       read address (``axi_clk``)
``s_axi_arvalid``       in    1       (``axi_clk``)
``s_axi_arready``       out   1       (``axi_clk``)
``s_axi_rdata``         out   32      (``axi_clk``)
``s_axi_rresp``         out   2       OKAY (00) or SLVERR (10) (``axi_clk``)
``s_axi_rvalid``        out   1       (``axi_clk``)
``s_axi_rready``        in    1       (``axi_clk``)
``score_data``          out   64      scored event, bit 0 westmost
``score_valid``         out   1
``score_ready``         in    1
``clk``                 in    1       core clock
``pixel_column``        in    640     column lines of the pixel array, wired to the readout macro
======================= ===== ======= ========================================================

Every output is driven straight from a register, and ``scan_out`` from the last register of its chain. The
AXI4-Lite port has no PROT signals. ``s_axi_awaddr`` and ``s_axi_araddr`` bits [1:0] are ignored.

Timing at the ports, in ``func``:

======================================= ======================= =============================
Ports                                   Clock                   Budget outside the block
======================================= ======================= =============================
``score_*``, ``axi_phase``              ``clk``                 3.5 ns in, 3.5 ns out
``s_axi_*``                             ``axi_clk``             7.8 ns in, 7.8 ns out
readout macro pins                      ``clk``                 by the macro's timing view
every port in ``shift``                 ``clk`` at 40 ns        25% of the period
======================================= ======================= =============================

Readout macro ``event_readout``
-------------------------------

The macro ``u_readout`` is a black box of 1,500 x 160 um on the north edge. The block drives its clock and
``event_ready`` and takes ``event_valid`` and ``event_data``. A transfer completes at a rising edge of ``clk``
at which both ``event_valid`` and ``event_ready`` are high. That edge is cycle 0 for the latency.
``event_valid`` may fall without a transfer. Only a completed transfer delivers an event.

================ ===== ======= =====================================================
Pin              Dir   Width   Timing
================ ===== ======= =====================================================
``clk``          in    1       1.1 ns insertion inside the macro
``event_valid``  out   1       3.2 ns after ``clk`` (1.4 ns at the fast corner)
``event_data``   out   40      as ``event_valid``
``event_ready``  in    1       1.5 ns setup, 0.4 ns hold
``pixel_column`` in    640     not timed
================ ===== ======= =====================================================

Its rail pair ``VDD_RO`` and ``VSS_RO`` (1.2 V, 6 mA) is separate from the core supply.

Event output
------------

``score_valid`` and ``score_ready`` follow the usual valid/ready rule: a word is delivered at a rising edge of
``clk`` at which both are high. Once ``score_valid`` is high, it and ``score_data`` hold until the word is
delivered, unless a core reset intervenes. The latency from the macro transfer to ``score_valid`` rising for an
isolated event, with ``score_ready`` high and the surface clear finished, is at most 30 core cycles. With events
spread evenly over the four strips, in bursts of 8 events per strip that the strips take in turn, in one fixed
order, the block accepts at least 65 Mevent/s (70 Mevent/s at the 125 MHz grade), wherever the events fall within
their strips. Bursts whose order changes from round to round, so that a strip gets two bursts closer together
than every fourth, are outside this figure. Releases 1.0 to 1.4 fall short of it when the bursts sit on the
strips' edge columns, down to 49.8 Mevent/s at 115 MHz with every event on one of its strip's four westmost
columns (``runs/release_1_4_1_rate.rst``).

Registers
---------

The registers are on ``axi_clk``. Unmapped addresses answer SLVERR, read as 0 and ignore writes.

======== ============= ====== ======== ==============================================================
Address  Name          Access Reset    Bits
======== ============= ====== ======== ==============================================================
0x00     K             RW     0x0A3D   [15:0] k in units of 1/65536 (0x0A3D is 0.04); [31:16] read 0
0x04     THRESHOLD     RW     0x0064   [15:0] signed score threshold; [31:16] read 0
0x08     STATUS        RO     0x1      [0] clear running; [31:1] read 0
0x0C     EVENTS        RO     0        [31:0] scored words delivered at the south pins, wrapping; a
                                       write clears both counts
0x10     CORNERS       RO     0        [31:0] delivered words with the corner flag set, as counted
                                       when EVENTS was last read
0x14     CTRL          RW     0        [0] CORNERS_ONLY: 1 delivers only words with the corner flag
                                       set; [31:1] read 0 and ignore writes
======== ============= ====== ======== ==============================================================

Addresses 0x18 and above are unmapped. Write strobes select bytes 0 and 1 of K and THRESHOLD. Bytes 2 and 3 are
ignored. CTRL takes bit 0 when write strobe 0 is set, and a write without strobe 0 leaves it unchanged and
answers OKAY. A write to STATUS or CORNERS
is ignored and answers OKAY. A write to EVENTS, with any data and strobes, clears both counts and answers OKAY.
Release 1.0 has no EVENTS or CORNERS. There, 0x0C and 0x10 are unmapped, and ``s_axi_rdata[31:16]`` always reads
0. Releases 1.0 to 1.3 have no CTRL: there 0x14 is unmapped, so a write to it answers SLVERR and changes nothing.
From release 1.4 on, the same write answers OKAY and, with bit 0 set, turns on corners-only output. Software
written for release 1.3 that writes 0x14, for example to probe an unmapped address, must be changed before it
runs on release 1.4.

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

The slave raises ``s_axi_awready`` and ``s_axi_wready`` together, for one cycle, in the cycle after it sees
``s_axi_awvalid`` and ``s_axi_wvalid`` both high while no write response is pending. Both handshakes complete at
that edge, and the register takes the new bytes at the same edge. ``s_axi_bvalid`` is high from the next cycle
until ``s_axi_bready`` is seen. The slave raises ``s_axi_arready`` for one cycle, in the cycle after it sees
``s_axi_arvalid`` while no read data is pending. ``s_axi_rdata`` is taken from the register at that handshake edge,
and ``s_axi_rvalid`` is high from the next cycle until ``s_axi_rready`` is seen. A write response is still pending
at the edge at which ``s_axi_bready`` is seen, and read data at the edge at which ``s_axi_rready`` is seen.

A read and a write of one register whose address handshakes complete at the same edge are independent. The read
returns the value from before the write. A read whose handshake completes at a later edge returns the new value.

STATUS bit 0 is 1 from the core reset until every partition has cleared its surface. It reads 1 whenever
``rst_n`` (synchronized) is low.

Event and corner counts
~~~~~~~~~~~~~~~~~~~~~~~

The block keeps two counts on ``clk``. The event count goes up by one at every core edge at which a word is
delivered (``score_valid`` and ``score_ready`` both high). The corner count goes up by one at such an edge when bit
40 of the delivered word is 1. Both wrap from 0xFFFFFFFF to 0. Firmware reads EVENTS and then CORNERS to get one
consistent pair, and subtracts two pairs to get the rates. The counts hold this behaviour with ``test_mode`` at 0.
With ``test_mode`` at 1 and ``scan_en`` at 0 (capture) their clock gates are open, and each count steps by one at
every core edge that neither resets nor clears it, as every gated register of the block captures at each edge in
that mode.

In what follows, E is the ``axi_clk`` edge at which the handshake completes, and E+1, E+2 are the core edges
after it. A delivery is counted at the core edge at which it happens.

=============================================== ================================================================
Event                                           Effect on the counts
=============================================== ================================================================
EVENTS read, address handshake at E             returns the event count of every delivery before E; at E,
                                                CORNERS takes the corner count of the same deliveries
CORNERS read, address handshake at E            returns CORNERS as it stood before E
EVENTS write, handshake at E                    both counts then hold exactly the deliveries at E+1 and later;
                                                a delivery at E or before is removed
EVENTS read and write whose handshakes meet     the read returns the counts from before the clear, and
at E                                            CORNERS takes them; the clear acts as above
core reset (``rst_n``), A as under Resets       both counts are 0 after edge A+2 and stay 0 until the reset
                                                ends; deliveries up to and including A+2 are not counted;
                                                CORNERS keeps its value; a read whose handshake is at A+2 or
                                                earlier returns the counts as usual
register reset (``axi_rst_n``)                  CORNERS returns to 0 with K and THRESHOLD; the counts are not
                                                changed and go on counting; a clear whose handshake has
                                                completed still acts
=============================================== ================================================================

A clear acts at one core edge only, E+1. For example, with a clear at E and one word delivered at each of E+1 and
E+2, an EVENTS read whose handshake is at E+2 returns 1, and a read at E+4 or later returns 2. An EVENTS read at
the edge of a corner word's delivery leaves that word out of both EVENTS and CORNERS, so while CORNERS_ONLY keeps
its value the pair never shows a corner that EVENTS does not count. An EVENTS read whose handshake is at A+3 or
later, while the core reset lasts, returns 0 and sets CORNERS to 0. After the reset ends, the counts take every
delivery, the first of which comes once the surface clear has finished.

Corners-only output
~~~~~~~~~~~~~~~~~~~

The egress at the south edge holds two words: the output register, which drives ``score_valid`` and
``score_data``, and a holding register behind it. It takes the next word from the result merge at every core
edge at which its holding register is empty and a word is waiting. That edge is the word's hand-over. With
``score_ready`` held low, two words are handed over and the next waits in the merge until the holding register
empties.

While CORNERS_ONLY is 1, a word whose bit 40 (the corner flag) is 0 is dropped at its hand-over. It enters
neither register and is never shown at the pins. A word with bit 40 at 1 is handed over as with CORNERS_ONLY at
0, and the delivered words keep their order. A hand-over at core edge X uses the value of CORNERS_ONLY held just
before X. A write of CTRL whose handshake completes at ``axi_clk`` edge E therefore acts on hand-overs at core
edges E+1 and later, and a word handed over at E or before is delivered, whatever the new value. Because a word
is only dropped at its hand-over, ``score_valid`` never falls without a handshake.

While CORNERS_ONLY is 0, EVENTS counts deliveries, as above. While it is 1, EVENTS steps at every hand-over,
whether the word is dropped or kept, and deliveries do not step it. CORNERS counts delivered corner words in
both cases. While CORNERS_ONLY keeps its value, EVENTS and CORNERS thus keep giving the corner ratio of the scored
events. A change of the bit moves the pair by the words in the egress, as the table below gives. For example, a
corner word in the egress when the bit is set is counted by CORNERS and not by EVENTS, so after an EVENTS clear
CORNERS can read more than EVENTS. Each step of EVENTS uses
the value of CORNERS_ONLY held just before its edge. The words in the output and holding registers, at most two,
are counted as follows when the bit changes at E:

=============================================== ================================================================
Event                                           Effect
=============================================== ================================================================
CTRL write at E sets CORNERS_ONLY (0 to 1)      EVENTS counts deliveries up to and including E, and hand-overs
                                                from E+1 on; a word in either register at E is delivered and
                                                is not counted by EVENTS; CORNERS counts it if bit 40 is 1
CTRL write at E clears CORNERS_ONLY (1 to 0)    EVENTS counts hand-overs up to and including E, and deliveries
                                                from E+1 on; a word in either register at E was counted at its
                                                hand-over and is counted again at its delivery
CTRL write at E keeps the value                 no effect on the filter or the counts
EVENTS write at E, CORNERS_ONLY at 1            both counts then hold exactly the steps at E+1 and later: the
                                                hand-overs for EVENTS and the corner deliveries for CORNERS
EVENTS read at E, CORNERS_ONLY at 1             returns the count of every hand-over before E; CORNERS takes
                                                the corner count at E
CTRL read and write whose handshakes meet at E  the read returns the value from before the write
register reset (``axi_rst_n``)                  CORNERS_ONLY is 0 from the ``axi_clk`` edge at which K and
                                                THRESHOLD take their reset values, the second after the pin is
                                                first sampled low; hand-overs at later core edges keep every
                                                word, and EVENTS counts deliveries from then on
core reset (``rst_n``)                          CORNERS_ONLY keeps its value; the words in flight and in both
                                                registers are dropped uncounted, as above, and after the reset
                                                the filter acts on the first words again
=============================================== ================================================================

CTRL is reset through its D input from the synchronized register reset, at the same edge as K and THRESHOLD,
so its reset is timed as data. With CORNERS_ONLY at 0 the block behaves exactly as release 1.3. With it at 1
nothing ahead of the egress changes, so the rate of corner words at the pins is that of release 1.3 and the
block still accepts events at the rate given under Event output.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes through a two-stage synchronizer of its own
domain. The registers that drive ``score_valid``, ``score_data``, the AXI outputs other than ``s_axi_bvalid``
and ``s_axi_rvalid``, K, THRESHOLD and CTRL are reset through their D input from the synchronized reset, so
they change only at clock edges and their reset is timed as ordinary data. The macro's ``event_ready`` is
cleared by the synchronized core reset, the same net that clears the ingress registers behind it, so the port
closes at the edge at which that logic enters reset. ``s_axi_bvalid`` and ``s_axi_rvalid`` are cleared from the
``axi_rst_n`` pin itself and held low through D by the synchronized register reset, so they fall with the pin
and rise again only at an ``axi_clk`` edge. Both clears are timed, to the macro's 1.5 ns setup and to the AXI
output budget. This is the behaviour from release 1.4.1. Releases 1.0 to 1.4 reset ``event_ready`` and both
valids through D, with the two faults given below.

=============== ========================= =======================================================================
Reset           Minimum length            Effect
=============== ========================= =======================================================================
``rst_n``       4 core cycles             every event in flight is dropped; the surface, region lists, order,
                                          sequence count and both counts are cleared; ``score_valid`` and
                                          ``event_ready`` are low; K, THRESHOLD, CORNERS, CTRL and the AXI port
                                          are unaffected
``axi_rst_n``   4 AXI cycles (8 core)     K, THRESHOLD, CORNERS and CTRL return to their reset values; any AXI
                                          transfer in progress is dropped; the core goes on scoring and
                                          counting
both            the longer of the two     both effects
=============== ========================= =======================================================================

A reset is seen when its pin is low at the sampling edge of its synchronizer. ``rst_n`` is low at the pin for at
least 4 core cycles, and ``axi_rst_n`` for at least 4 rising edges of ``axi_clk``. ``axi_phase`` goes on
alternating through both resets.

First transfers after a reset. Let R be the first rising edge of the domain's clock at which the pin is sampled
high.

* ``axi_rst_n``: let B be the first ``axi_clk`` edge at which the pin is sampled low. ``s_axi_bvalid`` and
  ``s_axi_rvalid`` are low from the pin's fall and at every ``axi_clk`` edge at which the pin is low, so no
  response handshake completes during the reset. The other AXI outputs are low from edge B+2. ``s_axi_awready``,
  ``s_axi_wready`` and ``s_axi_arready`` stay low up to and including the second ``axi_clk`` edge after R. A
  request that is valid at that edge is accepted at the third edge after R at the earliest, as for any idle
  slave. In releases 1.0 to 1.4 both valids stay high at edges B, B+1 and B+2 when a response is waiting, so a
  response handshake can complete while the pin is low.
* ``rst_n``: let A be the first core edge at which the pin is sampled low. The synchronized reset asserts just
  after edge A+1. ``event_ready`` falls with it, so no event transfer completes at edge A+2 or later, and a
  transfer that completes at edge A or A+1 is dropped with every other event in flight. ``score_valid`` is low
  from edge A+2 on, because its register resets through D. In releases 1.0 to 1.4 ``event_ready`` also resets
  through D and stays high at edge A+2, where a transfer can complete whose event is lost. After R, each partition
  clears its surface banks (512 cycles). ``event_ready`` rises once every partition has finished, between 514 and
  520 core cycles after R, and STATUS bit 0 falls at the same time. A STATUS read whose address handshake is at or
  before the edge at which ``event_ready`` rises returns 1, and a later one returns 0. An event that is valid when
  ``event_ready`` first rises is accepted at that edge. ``score_ready`` may be high or low during the reset.

A core reset in the middle of a stream drops every event that has not yet been delivered; an event is
delivered only by the handshake at ``score_valid`` and ``score_ready``. A register reset in the middle of a
stream changes K and THRESHOLD at one core edge. Events in flight then use either the old or the reset value.

Where requests meet
-------------------

========================================================= =====================================================
Case                                                      Outcome
========================================================= =====================================================
AXI read and write of one register at the same edge       the read returns the old value
register write with events in flight                      each in-flight event uses the old or the new value
event's clear and set on one pixel                        the clear first, so the pixel ends at 1
repeated pixel in one region                              cleared when its older entry leaves (see above)
halo write and window read on one bank word               the window sees every write of earlier events,
                                                          and none of later events, whichever reaches the
                                                          bank first
several events in flight in one neighbourhood             as above: each window is the in-order surface
AXI write and read while ``rst_n`` is low                 served normally; STATUS reads 1, EVENTS reads 0
EVENTS read and clear at the same edge                    the read returns the counts from before the clear
EVENTS read at the edge of a delivery                     the delivery is counted in the next read
clear at the edge of a delivery                           the delivery is removed with the rest
========================================================= =====================================================

Partition ``corner_strip``
--------------------------

A partition owns one strip of 160 columns. Strip k holds global columns 160k to 160k+159 as local columns 4 to
163, and keeps the neighbours' last four columns as a halo in local columns 0 to 3 and 164 to 167. A local x is
the global x less 160k, plus 4. Its ports, on the partition's own edges:

======================= ===== ======= ========== ==================================================
Port                    Dir   Width   Edge       Function
======================= ===== ======= ========== ==================================================
``clk``                 in    1       south      core clock
``rst_n``               in    1       south      synchronized core reset, active low
``test_mode``           in    1       south
``scan_en``             in    1       south
``scan_in``             in    4       south
``scan_out``            out   4       south
``msg_valid``           in    1       north      a message is offered
``msg_ready``           out   1       north      the partition takes a message at this edge
``msg_job``             in    1       north      1: score this event; 0: halo update only
``msg_clear_valid``     in    1       north      the message carries a clear
``msg_clear_x``         in    8       north      local column of the clear, 0 to 167
``msg_clear_y``         in    9       north      row of the clear
``msg_set_valid``       in    1       north      the message carries a set (always, for a job)
``msg_set_x``           in    8       north      local column of the set; for a job, the event's pixel
``msg_set_y``           in    9       north      row of the set
``msg_event``           in    40      north      the event, for a job
``cfg_k``               in    16      south      the register K
``cfg_threshold``       in    16      south      the register THRESHOLD
``res_valid``           out   1       south      a result is offered
``res_ready``           in    1       south      the result is taken at this edge
``res_data``            out   57      south      [39:0] event, [40] corner, [56:41] score
``clear_done``          out   1       south      1 once the surface clear after reset is finished
======================= ===== ======= ========== ==================================================

Every output is driven straight from a register. A message is taken at an edge where ``msg_valid`` and
``msg_ready`` are both high. Within a message the clear is applied before the set. Results leave in the order of
the job messages. ``msg_ready`` is low until ``clear_done`` is 1.
