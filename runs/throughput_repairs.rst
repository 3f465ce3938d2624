Throughput repairs: record feed, drain_full and the step rate
=============================================================

Release 1.2 met requirement 2 on the sustained workload but missed it in two
legal cases, and its step-rate figure could not fall below 100. These runs
are of the top bench (``tb/run_bench.sh``, Verilator) and the head's unit
bench, on Release 1.2's RTL (c4eae92) and on the repaired RTL (85d315f).
No layout run is recorded here.

Record feed
-----------

The edge list requested a record only while fewer than two were in flight,
and a record reaches the head of the read queue three cycles after its
request (request register, macro read, queue load). The feed therefore gave
two records in three cycles, and one-step records were subdivided at 1.5
cycles a step. The edge list now keeps three requests ahead of the
subdivider in a three-entry queue. It also goes on requesting through a
stall until the three are used, since the queue holds all of them. With the
stall still gating the requests, the head's unit bench saw a missed step in
28 of its 65 runs: a stall at a render tile's start cost a request slot but
no consumer slot.

The other queues were read for the same fault. The stack queue follows its
context through a fixed pipeline, the chord queue's room counts the chord in
stage 1, and the output FIFO's 13 entries cover the drain's round trip
(specification, Drain and output), so none of them is short of credits.

drain_full
----------

The flag was raised whenever the render tile waiting to start needed a
buffer that was being drained. The global stall then also held the pieces of
the other render tile in the chord queue, the splitter, the broadcast and
the tiles. The flag now also needs the splitter and the broadcast's copy of
the tiles' piece pipeline to be empty (``pieces_empty`` in ``cras_subdiv``,
from the splitter's ``empty`` and the broadcast's ``pipe_empty``). It
still stops the clocks of a block that only waits for a drain.

Step rate
---------

``step_eligible`` required all four contexts busy and room in the chord
queue, and every such cycle also had a step. The figure now counts, in
stage 0, each context that steps and each one that is idle although it
passed stage 2 while the render tile had records left and none was at the
head of the queue (``starved2`` to ``starved0``). To show that it can fail,
the new counters were run with Release 1.2's edge list (two requests in
flight) on the sustained workload::

    BENCH FAIL workload: R4 step_rate_pct: STEP_DONE 8030 of STEP_ELIGIBLE 8040 (cycle 8945)

With the repaired edge list the same run reads ``STEP_DONE 8030 of
STEP_ELIGIBLE 8030``.

Before and after
----------------

The record feed and drain wait tests are run after the ``stalls`` run and
alone as ``+test=feed`` and ``+test=drain_wait``.

=============================================== ================ ================
figure                                          Release 1.2 RTL  repaired RTL
=============================================== ================ ================
feed: last record to first row                  251 cycles       188 cycles
feed: STEP_DONE of STEP_ELIGIBLE                0 of 0           128 of 128
drain wait: PIECE_GOOD of PIECE_HELD at rest    1585 of 3218     1539 of 1539
drain wait: pix_ready rise to render tile 1     1242 cycles      62 cycles
workload: piece_rate_pct, step_rate_pct         100.0, 100.0     100.0, 100.0
head unit bench                                 65 of 65         65 of 65
top bench runs                                  12 of 12         12 of 12
=============================================== ================ ================

The bench's bounds are 195 cycles for the feed and 150 cycles for the drain
wait. On Release 1.2's RTL the feed run fails on its first-row bound and on
both step counters, and the drain wait run on its piece rate and its bound.
The head's unit bench on Release 1.2's RTL was not run with the new
``pipe_empty`` input, since that RTL has no such port.
