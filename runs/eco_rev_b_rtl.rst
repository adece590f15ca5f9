ECO rev B, RTL and testbench
============================

1 Run
-----

Rev B lets an egress read beat a store write on its bank while
``cmd_store_high`` is set, unless the write queue is full. The change is one
expression in ``tdq_bank_arbiter``, where ``write_first`` becomes
``~store_high | write_queue_full`` in place of a constant 1. It is kept in
``eco/rev_b.patch`` together with the testbench run ``+test=revb`` and its
entry in both design descriptions. ``make eco-revb-rtl`` applies the patch to
a copy of the frozen sources in ``build/eco/rev_b/src`` and fails on any hunk
that does not match exactly. The frozen RTL, testbench and scripts are
unchanged.

The new run fills the store to 400 slots without reads, then has both egress
ports read single blocks of even slots one cycle apart, which keeps banks 0
and 1 busy in every cycle, while tokens are dispatched into slots that start
on bank 0. It covers the two counterexamples of the arbiter model (the queue
full case and the long wait case), a mixed phase with whole tokens read on
both ports, and both cases again after the store has been brought down to
exactly 384 slots, where the rev-A rule must hold. Every egress beat is
compared with the dispatched data, and the write queue's assertions stop the
run on an overflow.

2 Testbench results
-------------------

The run printed the lines below in Verilator. A write's wait is the delay of
its token's first descriptor beyond the 13 edges that the same token takes
without reads::

  queue full case: hold after 13 beats, dispatch held 15 cycles, reads lost 10 cycles, descriptor after 17 edges
  long wait case: descriptor after 113 edges, next token after 113, reads ended after 113, reads lost 0 cycles
  streams: dispatch held 64 cycles, reads lost 4 cycles
  queue full case at 384 slots: descriptor after 13 edges, reads lost 8 cycles
  long wait case at 384 slots: descriptor after 13 edges, next token after 1
  longest write wait 100 cycles
  BENCH PASS

The verdicts of each combination of testbench and RTL are given below. The
patched testbench was also run, during its development, against an arbiter
without the full-queue term (``write_first = ~store_high``).

+------------------------------+-----------------------+------------------------------------------+
| Testbench and RTL            | Ten frozen runs       | ``+test=revb``                           |
+==============================+=======================+==========================================+
| patched, rev B               | pass                  | pass in 0.16 s, 2,973 cycles             |
+------------------------------+-----------------------+------------------------------------------+
| patched, rev A               | pass                  | fails at edge 1041: dispatch not held    |
|                              |                       | while reads took the write's bank        |
+------------------------------+-----------------------+------------------------------------------+
| patched, rev B without the   | not run               | stops at edge 974 on the write queue's   |
| full-queue term              |                       | overflow assertion                       |
+------------------------------+-----------------------+------------------------------------------+

No frozen run changed its verdict in rev B. The store_full and wrap runs
hold more than 384 slots while reading, but they check only data, order and
the flow-control rules that rev B leaves alone. The eleven runs took 21 s
together, of which wrap took 18 s. The four-state simulator passed the
same runs but wrap, which was not run there, and printed the same lines for
``+test=revb``.

3 Size of the change
--------------------

Both revisions of the slice went through the flow's synthesis script, once
as it stands and once with ``tdq_bank_arbiter`` kept as a module. The
figures are given below.

========================================  ===============  ===============
Figure                                    Rev A            Rev B
========================================  ===============  ===============
Slice cells, registers (flat)             19,729, 5,664    19,872, 5,665
Slice worst slack at synthesis (flat)     -343 ps          -500 ps
Slice cells (arbiter kept)                19,712           19,829
Arbiter gates, flops                      18, 1            20, 1
Arbiter gates in one revision only        13               15
Slice register ``u_store.store_high``     removed, unused  kept
========================================  ===============  ===============

The grant logic itself is about 15 new gates in place of 13, and the
write queue's ``full`` decode, which rev A does not need, adds an estimated
one to three gates beside it. The change also
needs one flop, because in rev A nothing reads the slice's register of
``cmd_store_high`` and synthesis removes it despite the keep policy. The
ECO is therefore about 17 gates and one flop, well under the 40 to 80 gates
and two flops that the requirements expect, and not the flop-free change
that the Specification, section 16, predicts.

A flat resynthesis is no way to make the ECO. Compared by structure, only
5,103 of the 14,122 gates of rev B pair with a gate of rev A, and 671
flops, clock gates and macros are fed by changed logic. The timing-driven
mapping rebuilds most of the slice after a change on the bank enable
paths. The routed ECO must be an edit of the rev A netlist.

4 Arbiter model
---------------

The Murphi model of the arbiter was brought to the current write queue: a
word that reaches an empty queue competes in its arrival cycle, ``hold`` is
set from level 1, and the full-queue rule reads the live level. A new
variant reads a level one cycle old and overflows in the same trace as the
variant without the rule. The results are given below.

======================  ==============  ==========  =====
Run                     Result          States      Time
======================  ==============  ==========  =====
arbiter_rev_b           pass            497,632     165 s
arbiter_rev_a           pass            32,640      9 s
arbiter_no_full_wins    counterexample  (expected)  14 s
arbiter_late_full       counterexample  (expected)  13 s
======================  ==============  ==========  =====

``make model`` took 3 min 42 s with all eight runs. The slot protocol
variant without the NI rule reported the tag fault instead of the free-slot
read in one of six runs, because the first error found depends on thread
order, so both messages are now accepted for it.

5 Not checked
-------------

The Specification, sections 6.1 and 6.3, and the Interface, section 9, still
describe a hold level of 2 and a queue that stores every word. The
streams phase depends on the phase of the three streams, so its hold count
is reported and not judged. A write's wait in rev B has no bound of its own,
which 100 cycles with 60 reads on each port confirm. Rev B has not been
through equivalence, layout, gate-level runs, mutants, coverage or a
sign-off configuration of its own.
