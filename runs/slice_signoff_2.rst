Slice: whole sign-off after the testbench fixes
===============================================

The slice's first whole run (slice_signoff_1) failed two checks, both of the
testbench. Gate-level runs from a random start stopped at the first clock
edge, because assertions in the RTL around the slice judged registers before
the reset had reached them; the bench now arms the design's assertions once
the first reset has acted. Mutants were caught at 76.7 % of the slice's draw;
the bench's new phases (tag reuse with held tokens, wide exponent gaps in
combine, a full combine output, a same-bank backlog) raised it.

The whole run was repeated on the same routed slice, with the sources of
commit 64dec30, and passed. Its summary lines are given below.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tdq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The main figures before and after are given below.

======================  ==================  ==================
Figure                  slice_signoff_1     This run
======================  ==================  ==================
Verdict                 FAIL                PASS
Setup, slow corner      +12.2 ps            +12.2 ps
Hold, fast corner       +8.5 ps             +8.5 ps
IR drop                 0.49 %              0.49 %
gatesim                 fails               20 of 20 runs pass
Mutants caught          76.7 %              86.7 %
Lines, branches         not judged          97.2 %, 95.1 %
======================  ==================  ==================

Antenna is not applicable because the kit has no antenna rules. No [[goal]]
has a bound at this level, and the slice has no [[fault]] entry.
