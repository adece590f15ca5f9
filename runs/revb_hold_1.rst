Rev-B hold 1: one beat for each write that loses its bank
==========================================================

1 What failed
-------------

The rev-B bench run gained a random reads case: the store holds 50 unreleased 8-block tokens (400
slots, so ``store_high`` is set), a 64-block token streams at one beat a cycle, and a one-block
read of a random stored block goes out every 6 cycles on a random port. The case fails on any hold
of dispatch inside the token longer than 3 cycles (two beats and the cycle of lag that the
Interface allows). With the rev-B patch of release 1.4 every seed failed: each read that met the
write stream held ``disp_ready`` low for 12 to 13 cycles, although the word that lost its bank was
written in the next cycle. The bench counts every held cycle while ``disp_valid`` is high inside
the token, so it reads 13 where the port shows 12 cycles of low ready.

2 Cause and mend
----------------

The slice's ``hold`` was the write queue's level at least ``HOLD_LEVEL``. Once one word is stored,
each later word of the stream arrives at a queue that is not empty and is stored behind it, so the
level stays at 1 until a gap in the stream reaches the queue, and the only gap is the one that the
hold itself makes, about 12 edges round the loop. The rev-B patch now registers ``hold`` for each
cycle in which a write (the stored head, or the word at the empty queue) loses its bank, which
makes the one gap that drains that word. The full-queue rule still bounds the level at four.

=================================  ==========================  ===============  =======
Rev-B RTL                          Longest hold in the token   Holds a token    Verdict
=================================  ==========================  ===============  =======
level rule, seeds 1 to 4           13, 13, 13, 13              6, 6, 5, 2       FAIL
level rule, 32 seeds               12 to 13                    1 to 8           all FAIL
one beat a loss, seeds 1 to 4      1, 1, 1, 1                  6, 2, 3, 5       PASS
one beat a loss, 32 seeds          1                           1 to 8           all PASS
=================================  ==========================  ===============  =======

Reads 6 cycles apart meet only two of the four phases of the write stream, so about one seed in
ten never meets it with the first token; the case then starts again from an empty store, up to
three times (6 of the 32 seeds took a second token). The queue-full case now also bounds its hold,
at ``WQ_DEPTH`` + 1 cycles: it measures 4, and 15 with the level rule. The streams case starts 12
cycles after the reads, where the streams meet under the new rule.

3 Metal-only change
-------------------

Run unchanged on the new patch, the patcher built the hold register's new input by rewiring a gate
that it shares with the read pointer, then rebuilt the read pointer's logic: 113 gates, five
masters short of twice their need in the pool, and -129.5 ps of setup at SS. It now lets a changed
load take its new function directly, keeps each master's use within half of its spares beside the
arbiter, picks an XOR or XNOR polarity by the pool's room, gives gates of three loads the stronger
master, and counts wire delay per um (it divided by 1000). The result is 90 spares and no cell
added, moved or resized; routed rev B is equivalent to the patched RTL, and the trial at 0.909 ns
meets setup by 15.2 ps at SS and hold by 2.2 ps at FF, the hold on a path of rev A's own. The same
patcher gives 91 gates and +22.8 ps on the rev-B RTL of release 1.4.

4 Not checked
-------------

The write queue's ``hold`` register has none of the 150 ps setup reserve that rev A's flow keeps
on the ends that the arbiter's rule changes; the trial meets it without one. The patch is 90
gates, over the 80 that the requirements expect.
