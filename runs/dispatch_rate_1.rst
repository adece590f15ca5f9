Dispatch rate 1: two-rank tokens of one and two blocks
=======================================================

1 What failed
-------------

The workload run measured the dispatch rate on 56-block tokens only. It was extended to streams of
two-rank tokens of 1, 2, 3, 7 and 64 blocks, each back to back with every ready high and each block
read once on each egress port, and the worst size now gives ``dispatch_cycles_per_block``. On the
RTL of release 1.4 the run fails:

.. code-block:: text

   dispatch rate, 56-block tokens: 2.000 cycles a block over 784 blocks
   dispatch rate, 1-block tokens: 4.250 cycles a block over 600 blocks
   dispatch rate, 2-block tokens: 2.375 cycles a block over 600 blocks
   dispatch rate, 3-block tokens: 2.000 cycles a block over 600 blocks
   FIGURE dispatch_cycles_per_block 4.250
   BENCH FAIL ... dispatch above two cycles a block: 1-block tokens 2550 cycles for 600 blocks,
   2-block tokens 1425 cycles for 600 blocks

The same figures came at 0.909 ns, with another seed, on the rev-B copy and in the four-state
simulator.

2 Causes and mends
------------------

Three loops were too slow for a token every two cycles, and each was found behind the one before.
The figures of each step are from the workload run in Verilator on the working RTL.

- The descriptor engine took a routing beat only once it was idle, which it became at the edge
  that transferred the last descriptor. A two-rank token held it for four cycles. A one-beat
  routing buffer now takes the next beat early, and the engine moves it in at the edge that loads
  the last descriptor of the token before, decided a cycle ahead from the pending-token queue's done
  flags. The engine counts the ranks that it has left, and each rank counter read takes the write
  and the batch clear still pending from the token before into account. The head leaves the
  pending-token queue at the load of its last descriptor, and the token counts as pending until
  that descriptor is transferred.
- The pending-token queue held four tokens, while a one-block token is pending for about 15 edges.
  With the engine mended and eight entries, one-block tokens ran at 2.125, with ``disp_ready`` low
  for a cycle whenever eight were pending. Sixteen entries (STATUS pending field [8:4]) remove it.
- Each egress port tracked four release requests, each held from acceptance until acted on, about
  13 edges for a one-block token. The NI puts every release on its second request, here port 1, so
  one-block tokens ran at 3.105 with the engine and queue mended. Eight entries a port remove it.

======================================  ========  ========  ========  ========  =========  =========
RTL                                     1 block   2 blocks  3 blocks  7 blocks  56 blocks  64 blocks
======================================  ========  ========  ========  ========  =========  =========
release 1.4                             4.250     2.375     2.000     2.000     2.000      2.000
engine, 8 pending, 4 release entries    3.192     2.000     2.000     2.000     2.000      2.000
engine, 16 pending, 4 release entries   3.105     2.000     2.000     2.000     2.000      2.000
engine, 8 pending, 8 release entries    2.125     2.000     2.000     2.000     2.000      2.000
engine, 16 pending, 8 release entries   2.000     2.000     2.000     2.000     2.000      2.000
======================================  ========  ========  ========  ========  =========  =========

One-block tokens now also run two other loops at exactly two cycles a token: each egress request
port takes one request every two cycles, and the ring tail frees one token every second cycle.

The deeper queue exposed a fault in the token queue's commit index. Once every entry of a full
queue was committed, the index wrapped onto the head, which is complete already, and moved on
without a commit. A commit that arrived while it pointed at such an entry was counted there and
never completed its own token: ``+test=eight_rank`` stopped on its watchdog with sixteen tokens
pending and entry 11 counting 16 commits for one block. The index now moves only with a commit.
With four entries the index passed the full queue before the next token's first commit could
arrive, so no earlier run met it.

3 Checks after the mend
-----------------------

All ten runs of the bench pass in Verilator (workload 2.000 at every size, latency 13). The unit
benches of the top pass in both simulators: the descriptor bench now drives the token queue from
the engine's ``pop`` and ``retire``, checks that a token's first descriptor never leaves before its
commit and routing beat allow, and at full rate that it leaves at exactly the edge that they and the
token before give. The function checks of the sign-off (lock, design, bench, coverage, mutants) ran
on the mended sources. The top's draw of mutants keeps release 1.0's four survivors and has one new
one, in the token queue: bit 1 of the constant that resets a ``committed_q`` entry, inverted. The
push of a token writes the entry's count to zero before anything reads it, so no port can show it.
The same mutation made by hand on the push write fails eight of the ten bench runs and stops a
ninth without a verdict; on the reset write all ten pass. The draw catches 26 of 30, the bar. The top's layout flow on the new RTL reached GDS with setup +29.6 ps and
hold +7.1 ps at the flow's period of 0.909 ns, and +10.2 ps of setup on the global routes; the
take register, fed from slice 3's ``commit`` through the queue's done flags, was its worst path
on the global routes with 13.0 ps to spare in the flow run before.

The whole sign-off of both levels and revisions follows in the release call (runs/release_1_5).
