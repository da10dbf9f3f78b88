Protocol models
===============

Three small Murphi models check the ordering rules of the corner detector. The order model follows events
through ``event_dispatch``, two neighbouring partitions and ``result_merge`` at the level of messages. The
window model follows one partition's ``strip_queue``, ``surface_store`` and ``patch_window`` cycle by cycle,
with the in-order queue of releases 1.0 to 1.4. The halo model does the same for the queue of release 1.4.1, in
which halo updates and jobs may pass each other. Rumur turns each model into a C verifier that explores every
reachable state. The models are design aids and do not run in CI.

Running
-------

You need the Debian package ``rumur`` and a C compiler. The verifiers are built with ``-O2 -mcx16`` and run
with 4 threads, and their output goes to ``build/model``.

========================= ==============================================================================
Target                    What it does
========================= ==============================================================================
``make model``            checks all three models and fails on any error, deadlock or unreached cover
``make model-fail``       shows the two counterexamples of a window merge without the frozen list
``make model-halo-fail``  shows the counterexample of a release 1.4.1 queue that ignores the update tags
``make model-sweep``      checks the order model for deadlock at every order FIFO, queue and slot size
                          from 1 to 3, with 5 events
========================= ==============================================================================

The window and halo sizes can be raised from the make line, for example ``make model WINDOW_WRITE_DEPTH=3``
or ``make model-halo HALO_JOB_DEPTH=2``.

Order model
-----------

``model/murphi/order.m`` has an event source, the dispatch register, one message register a strip, two
strips with an in-order queue and result slots each, the order FIFO, the merge and the egress register.
Each event gets any owner and may carry an update for the neighbour. Dispatch loads every target's message
register and writes the order FIFO in one step, and only when all of them have room. Each step of each unit
is one rule, so the model explores every interleaving and has no clock.

A strip applies an update when it reaches the head of its queue. A job at the head takes a result slot, and
waits while the slots are full. The merge takes a result only from the strip that the order FIFO head names.
A message that a unit does not expect stops the check with an error.

================================ ======================================================================
Check                            How
================================ ======================================================================
exactly once, in order           each delivered word carries the next acceptance index as its event
                                 and as its sequence number
ownership and data               a job reaches only its owner, an update only the neighbour, and a
                                 result leaves only from its owner
order of updates                 when a job reads, its strip has applied the update of every earlier
                                 event for it and of no later one
order FIFO                       its fill equals the events between dispatch and the merge
deadlock                         every state other than the end of the stream has a next step
================================ ======================================================================

Window model
------------

``model/murphi/window.m`` steps one core cycle at a time. It has the input register, a queue of 2 with a
bypass when empty, a write FIFO for each of 2 banks, the bank contents, four window stages from the read edge
to the merge, and the snapshot register. The surface is 3 pixels inside one window, and pixel p lives in bank
p mod 2. A reference surface takes each message's clear and set as the message is taken, and each job carries
the reference as it stood after its own set.

Timing follows the latency table. A message taken at edge t leaves the queue at edge t + 1 at the earliest. A
job samples the banks at the edge where it leaves, and merges 4 edges later. A read takes both banks, so no
FIFO writes a bank at that edge. At every other edge each FIFO writes its oldest entry. The frozen list is a
copy of both FIFOs at the read edge. The merge applies the read data, then the frozen list, then the job's own
clear, then its set.

The source offers any message at any cycle in which ``msg_ready`` is high. Two more free inputs stand for the
rest of the partition. One keeps the Sobel stage from taking the snapshot, and the other keeps the job at the
queue head from reading. Jobs may therefore read on consecutive cycles or far apart, which covers the 7-cycle
job pace of the plan and every slower one.

The check is the rule of ``interface.rst``. At its merge, the window of job n must equal the surface after
every clear and set of messages 0 to n and none after n. The snapshot must still hold that window when the
Sobel stage takes it.

Halo model
----------

``model/murphi/halo.m`` steps one core cycle at a time through the release 1.4.1 ``strip_queue``, with the head
job register and a job queue of 1 behind it, an update queue of 2 for each halo, a write FIFO of depth 2 for
each of 2 banks, the bank contents, one job between read and merge, and the snapshot flag. The strip is one
row of 5 columns. Columns 0 and 4 are the west and east halos, and a window is 3 columns wide. These are the
strip's 4 halo columns and 9-column window scaled down, and the model decides which halos a job reaches with
the same rule as the RTL. A job centred at column 1 reaches the west halo, one at column 3 the east halo, and
one at column 2 neither. A job's own clear may fall on any column, and it reaches a halo when it falls in one.
Column p lives in bank p mod 2, so both halos share bank 0, as the two halos of one row do in the strip. Rows
are left out because the queue's rule does not depend on them. They only decide which pixels of a reached halo
a window covers, and the model already has halo pixels that a window does not cover.

The queue follows the RTL. Each update is tagged with the count of jobs that reach its halo and arrived before
it, and the counts wrap at 3, above the 2 jobs that head and queue hold. The oldest update of a halo is ready
when its tag equals the count of such jobs that have read. The head job is offered when the window is free and
no ready update waits in a halo that it reaches. Otherwise a ready update is offered, from the east halo first
if the head job reaches it and from the west halo first if not. The offered message is taken only when every
FIFO has room for its writes, and no other message is taken in its place. The window is free as in
``patch_window``, when no job is between read and merge and the snapshot is empty or taken at this edge. The
source offers any message at any cycle in which ``msg_ready`` is high, and one free input keeps the Sobel stage
from taking the snapshot.

================================ ======================================================================
Check                            How
================================ ======================================================================
window in arrival order          at its merge, every pixel of job n's window equals the reference surface
                                 after messages 0 to n
pixel order                      when a write reaches its bank, no older message still has a write of
                                 that pixel in a queue or FIFO
surface                          whenever no write waits, the banks equal the reference surface
deadlock                         from every state the model can reach a state in which every message is
                                 taken and written and every window is handed on
flow                             no queue or FIFO overflows, and no merge finds the snapshot held
================================ ======================================================================

Deadlock is checked as a Rumur ``liveness`` property, because the model's cycle rule can always fire and the
verifier's own deadlock check never triggers. The property is proved after the states are explored, and that
proof takes most of the run time.

``make model-halo-fail`` makes every oldest update ready whatever its tag. The shortest trace has 3 messages,
and its edges are numbered as the target prints them:

====== ===================================================== =====================================================
Edge   Message taken                                         What follows
====== ===================================================== =====================================================
1      update, set of west halo pixel 0                      queued with tag 0
2      job centred at column 2, clear of pixel 0             the update's set enters the FIFO of bank 0, and the
                                                             job reaches the west halo through its clear
3      update, set of pixel 0                                the job lacks room in bank 0, and the first set is
                                                             written
4                                                            the job waits for the second update, whose set
                                                             enters the FIFO ahead of the job's clear
5                                                            the second set reaches the bank while the job's
                                                             clear waits
====== ===================================================== =====================================================

Pixel 0 would end at 0 instead of 1. With the tags the second update carries tag 1, since the job reached the
west halo, so it waits until the job has read and the job does not wait for it.

Results
-------

Times are wall-clock with 4 threads.

=============================== ============================================== ============ ========== =========
Run                             Sizes                                          States       Time       Result
=============================== ============================================== ============ ========== =========
order                           4 events, order FIFO 3, queue 2, 2 slots       60,665       1 s        passes
order sweep                     5 events, each size 1 to 3 (27 runs)           58,541 to    2 min      all pass
                                                                               353,605
window                          3 pixels, 4 messages, queue 2, FIFO depth 2    4,470,735    150 s      passes
window, FIFO depth 3            as above                                       7,316,850    about      passes
                                                                                            4 min
window without frozen list      2 messages                                     5,719        1 s        fails
same, jobs only                 2 messages                                     2,483        1 s        fails
halo                            5 pixels, 4 messages, job queue 1, update      1,092,407    about      passes
                                queues 2, FIFO depth 2                                      4 min
halo, job queue 2               as above                                       1,534,597    about      passes
                                                                                            7 min
halo without tags               3 messages                                     33,618       2 s        fails
=============================== ============================================== ============ ========== =========

Every cover of the three models is reached, among them results waiting in full slots while the order FIFO
head names the other strip and dispatch is held, an update queued ahead of a job, a pending write leaving its
FIFO between a job's read and its merge, two jobs between read and merge, and a merge waiting for the snapshot.
The halo model reaches an update written ahead of an older job that does not reach its halo, a job held by an
older update of a halo that it reaches while the window is free, an update held by an older job that reaches
its halo, both update queues holding updates at once, and a count of jobs wrapping while jobs are outstanding.

No size of the order model deadlocks, down to one entry each for the order FIFO, the queue and the result
slots. The oldest event in flight waits only on the updates ahead of it in its own strip's queue, and an update
needs neither a slot nor an order entry. The sizes of the plan (64 order entries, 8 queue entries, 6 slots)
are set by throughput alone.

Rules for the specification
---------------------------

The models pass with the rules below. Rules O1, O2, O4 and W1 to W3 restate the plan. The others are
choices that the plan leaves open and that the models had to make. Where a rule changes with the release 1.4.1
queue, the order and window models check its form for releases 1.0 to 1.4, and the halo model checks its form
from release 1.4.1.

==== ===========================================================================================================
Id   Rule
==== ===========================================================================================================
O1   Dispatch loads the message register of every target and writes the order FIFO at one edge, or does none
     of this.
O2   The order FIFO is written at the dispatch edge, so its head always names a dispatched event.
O3   In releases 1.0 to 1.4 a partition serves its messages in arrival order. From release 1.4.1 a partition
     serves its jobs in arrival order and the updates of each halo in arrival order. An update waits for
     every older job that reaches its halo, and a job waits for every older update of a halo that it reaches.
     A job reaches a halo when its window or its own clear covers a column of it. Other pairs neither write
     a common pixel nor read each other's writes, and may pass each other. In every release only a job waits
     for a result slot, and an update is applied without one.
O4   The merge takes a result only from the strip at the order FIFO head.
O5   Deadlock freedom needs no relation between order FIFO depth, queue depth and result slots. Any depth of
     at least 1 is free of deadlock.
W1   A window read takes every bank at its edge, and no write reaches a bank at that edge.
W2   The frozen list is the content of every write FIFO at the read edge, in FIFO order. It travels with the
     job to the merge.
W3   The merge applies the read data, the frozen list in FIFO order, the job's own clear and then its set.
     In releases 1.0 to 1.4 FIFO order is arrival order. From release 1.4.1 FIFO order is arrival order for the
     writes of each pixel but not across pixels. Either is enough, since a pixel maps to one bank.
W4   A job's own clear and set enter the write FIFOs at its read edge and are not part of its own frozen list.
W5   A message leaves the queue only when each FIFO that it writes has room for all its writes, counted before
     that edge's bank writes. A message may put its clear and its set into one FIFO at one edge, clear first.
     From release 1.4.1 the queue offers one message an edge, the head job when it may read and otherwise a
     ready update. The rule applies to that message, and no other message is taken when it lacks room.
W6   ``msg_ready`` is a register. In releases 1.0 to 1.4 it is high when the input register and the queue
     together hold no more than the queue depth. From release 1.4.1 it is high when, counted after the edge,
     the job queue behind the head job and each update queue have a free place, since the next message may be
     of either kind and for either halo.
W7   Jobs may read on consecutive cycles, and each job between read and merge has its own frozen list. A merge
     waits while the snapshot is held, the window stages wait with it, and a job reads only into a free first
     stage.
==== ===========================================================================================================

The plan also leaves open whether dispatch may reload a message register at the edge where the partition
takes its message. Without that, a strip receives a message every second cycle at most, which halves dispatch
during a burst to one strip. The top-level forms of the counterexamples below assume the reload.

Counterexamples
---------------

Both counterexamples fail a design that merges only the writes still pending in the FIFOs at merge time.
They pass with the frozen list. Each starts after ``clear_done`` with K and THRESHOLD at their reset values,
and counts edges from the edge at which the partition takes the first message. Coordinates are local columns
of strip 0 and rows.

C1, update then job
~~~~~~~~~~~~~~~~~~~

====== ===================================================== =====================================================
Edge   Message taken by strip 0                              What follows
====== ===================================================== =====================================================
0      update, set (164, 104), no clear                      taken into the input register
1      job for event x = 159, y = 103, set (163, 103),       the update leaves the queue and its set enters the
       no clear                                              FIFO of bank 2
2                                                            the job samples the banks, and the set waits
3                                                            the set reaches bank 2
6                                                            the job merges
====== ===================================================== =====================================================

The job's window holds (163, 103) and (164, 104), which gives score 155 and corner 1. A merge without the frozen
list no longer finds the set at edge 6, and gives score 57 and corner 0. At the top level, the readout macro
delivers event (160, 104) and then event (159, 103) on consecutive edges. Strip 1 owns the first and sends its
set to strip 0, and strip 0 owns the second. The output is score 57, corner 0 for the first event and score
155, corner 1 for the second.

C2, two jobs one cycle apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ===================================================== =====================================================
Edge   Message taken by strip 0                              What follows
====== ===================================================== =====================================================
0      job for event x = 20, y = 20, set (24, 20)            taken into the input register
1      job for event x = 21, y = 21, set (25, 21)            the first job samples the banks, and its set enters
                                                             the FIFO of bank 0
2                                                            the second job samples the banks, and the set waits
3                                                            the set reaches bank 0
6                                                            the second job merges
====== ===================================================== =====================================================

The second window holds both pixels and gives score 155 and corner 1. Without the frozen list it holds only its
own pixel and gives score 57 and corner 0. At the top level these are events (20, 20) and (21, 21) on
consecutive edges, both owned by strip 0. C2 needs reads one cycle apart, and it cannot occur in a design that
spaces reads by the 7-cycle job pace. C1 occurs in either.

What the models leave out
-------------------------

================ ==============================================================================================
Model            Left out
================ ==============================================================================================
order            cycle timing, the region store and ingress credit, more than two strips, the surface
                 contents, the sequence wrap at 128, resets
window           the tile geometry and the four banks, surface sizes above 3 pixels, more than 4 messages,
                 the queue depth of 8, the Sobel and score stages, result slots, the surface clear after reset
halo             rows, halos wider than 1 column and windows wider than 3, the tile geometry and the four
                 banks, more than 4 messages, the job queue of 8, the update queues of 9, the 4-bit counts
                 that wrap at 16, the Sobel and score stages, result slots, the surface clear after reset
all              K and THRESHOLD writes and the AXI port
================ ==============================================================================================

The window model stays at 3 pixels and 4 messages so that it checks within five minutes. Each further pixel
or message multiplies the states, and FIFO depth 3 alone already takes about 4 minutes. The halo model stays at
4 messages for the same reason, and its job queue of 2 takes about 7 minutes.
A message's content is chosen at the edge where it is taken, which covers every sequence a source can offer
but not the cycles in which ``msg_valid`` waits for ``msg_ready``.
