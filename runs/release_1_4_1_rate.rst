Sustained rate of release 1.4.1: bursts on the strips' edge columns, and the strips' order
==========================================================================================

Run r141-rate-01 is ``make r141-rate`` at commit eb46260, in the project's simulator, 4 threads, seeds 1 to 4,
each seed a run of its own; its rate lines are ``runs/release_1_4_1_rate.txt``. Every case offers an event in
every cycle, with ``score_ready`` high and the surface clear finished, in bursts of 8 events per strip at random
rows, and counts the transfers over 20,000 cycles after 3,000. The target's negative case, ``make
r141-rate-negative``, judges release 1.4's RTL as the one whose cases must pass (seed 1) and passes only when the
target then fails on both RTLs; it passed in 103 s on the commit that adds it. 65 Mevent/s at 115 MHz is 0.5652 events a cycle;
the job interval of 7 cycles in four strips gives at most 4/7 = 0.5714.

Cases A and B: bursts on the edge columns
-----------------------------------------

The release 1.4.1 bench's cases A and B (``test=boundary_rate``, the same two cases that ``test=workload``
runs) send the bursts to strips 0, 1, 2, 3 in turn. Case A puts every event on one of its strip's four westmost
columns, so each event of strips 1 to 3 also sends a halo update to its west neighbour; case B takes the four
westmost or the four eastmost columns at random.

============== ========================== ========================== =======================================
RTL            Case A (events a cycle)    Case B (events a cycle)    Verdict of ``make r141-rate``
============== ========================== ========================== =======================================
release 1.4    0.4327 (49.8 Mevent/s at   0.5615 to 0.5625           both cases fail on the rate in every
               115 MHz, 54.1 at 125 MHz)  (64.6 to 64.7 Mevent/s)    seed, as the target expects
release 1.4.1  0.5713 (65.7 Mevent/s at   0.5713                     both cases pass in every seed
               115 MHz, 71.4 at 125 MHz)
============== ========================== ========================== =======================================

Cause. In release 1.4 a partition keeps jobs and halo updates in one queue of 8. A burst of 8 on a strip's
edge columns sends its neighbour up to 8 updates, which fill the neighbour's queue, drop its ``msg_ready`` and
hold the in-order dispatch for all four strips; an update at the head of the queue also costs its strip a
cycle (``doc/plan.rst``, bank schedule). Release
1.4.1 gives jobs a queue of 8 and each halo a queue of 9 updates, one more than a burst since ``msg_ready``
cannot tell the next message's kind, and writes the updates in the cycles that jobs leave free
(``doc/plan.rst``, Throughput; ``doc/design_review.rst``, row M4). The RTL of the strips, their queues, the
dispatch and the order merge is the same in releases 1.0 to 1.4 (the patches of releases 1.1 and 1.4 change
only the control registers, the counters, the egress and the top's wiring), so releases 1.0 to 1.3 give release
1.4's figures; they were not run here.

The strips' order
-----------------

The probe ``tb/probes/rate_order.patch`` adds ``test=order_rate`` to a copy of the release 1.4.1 bench; it
prints figures and judges nothing. It draws each round of four bursts in a new random order whose first strip is
never the last strip of the round before, so no strip gets two bursts in a row, and it repeats the six fixed
orders 0, 1, 2, 3; 3, 2, 1, 0; 0, 2, 1, 3; 0, 3, 1, 2; 0, 1, 3, 2 and 0, 2, 3, 1. Columns are uniform over the
strip (columns case 0), the four westmost (case 1) or the four westmost or eastmost (case 2). Ranges over the
four seeds, events a cycle:

================================= ======================= ======================= =======================
Order                             Columns                 release 1.4.1           release 1.4
================================= ======================= ======================= =======================
new random order each round       uniform                 0.4821 to 0.4873        0.4847 to 0.4868
new random order each round       four westmost           0.4869 to 0.4891        0.4362 to 0.4393
new random order each round       westmost or eastmost    0.4848 to 0.4875        0.4600 to 0.4733
each of the six fixed orders      uniform                 0.5713                  0.5712 to 0.5716
each of the six fixed orders      westmost or eastmost    0.5713                  0.5554 to 0.5636
================================= ======================= ======================= =======================

With one fixed order, whichever it is, release 1.4.1 keeps the job interval on any columns. With a new order each
round it takes 0.4821 to 0.4891 events a cycle, 55.4 to 56.2 Mevent/s at 115 MHz, below the 65 Mevent/s
figure, and release 1.4 gives the same with uniform columns, so the release 1.4.1 mends do not cause it. The
specification therefore promises the rate for bursts that the strips take in turn, in one fixed order, as the
plan sized the queues for (``doc/interface.rst``, Event output), and the README lists the changing order as a
weakness. The likely cause, by reasoning from the plan's queue sizing and not traced in a waveform: with a new
order each round a strip can get its next burst two or three bursts after its last, so 16 of its events arrive
within the time it takes to work through 8; its queue of 8 jobs fills, and the dispatch, which hands events out
in arrival order, holds the other three strips until it has room.
