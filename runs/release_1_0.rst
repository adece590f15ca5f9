Release 1.0 sign-off runs
=========================

1 First call
------------

``make signoff`` ran as one call on a fresh clone of commit 43a5d36, with an empty build folder
and HOME unset::

  env -i PATH=$PATH FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE \
    bash -c 'unset HOME; cd release && time make signoff'

It started at 15:19:56 UTC and ended with ``make signoff: 15 steps passed in 77 min`` (real 77 min,
user 660 min). From about 15:50 on, record runs of the same build (section 6) shared the machine.
Each sign-off run applied the release bars (``--release``), under which no item may stand open and
each run's figures must lie within 2% of ``runs/signoff.csv``. ``signoff/pending`` lists no item.

The steps and their results are listed below in the order in which they ran. The call stops at
the first step that fails.

======================  =======================================================================
Step                    Result
======================  =======================================================================
route-slice             rev A slice from the RTL to GDS, 19,729 cells after synthesis
signoff-slice           SIGNOFF PASS tdq_slice, 29 passed, 7 min
route-top               rev A top around the slice views, GDS with the slices merged
signoff-top             SIGNOFF PASS sumbing_tdq, 30 passed, 17 min
eco-revb-slice          68 gates, 1 flop and 1 port buffer added, 46 gates removed, 7 cells
                        resized, 1 rev A cell moved, 176 nets routed again; routed rev B slice
                        EQUIVALENT to the patched RTL
eco-revb-top            2 cells resized, 10 nets routed again, no rev A cell moved
eco-revb-bench          11 of 11 runs pass on the patched RTL, ``revb`` with a longest write
                        wait of 100 cycles
signoff-revb-slice      SIGNOFF PASS tdq_slice_revb, 30 passed, 10 min
signoff-revb-top        SIGNOFF PASS sumbing_tdq_revb, 31 passed, 22 min
own-checks              9 passed, 0 failed or not run
own-checks-revb         10 passed, 0 failed or not run
clock-figures           both levels, both modes, slow and fast
clock-figures-revb      both levels, both modes, slow and fast
hold-cells              12,105 hold cells in the top, 8,085 of them inserted by hold repair
handoff                 20 files in each of ``rev_a`` and ``rev_b``, pin order and outline of
                        rev B equal to rev A's
======================  =======================================================================

2 Sign-off reports
------------------

The verdicts and main figures of the four configurations are listed below. Setup is the worst
slack at the slow corner and hold at the fast corner, over both modes. IR drop is the worse rail
with the sign-off command's own supply points. Timing through the SRAMs rests on their typical
model and is an estimate.

================  =======  ======  =====  =====  ========  ======  ======  =========  =========
Configuration     Verdict  Checks  Setup  Hold   Power     IR      Cells   Mutants    Lines,
                                   (ps)   (ps)   (mW)      drop                       branches
================  =======  ======  =====  =====  ========  ======  ======  =========  =========
tdq_slice         PASS     29      +12.2  +8.5   37.71     0.49%   22,904  26/30,     97.2%,
                                                                           19/20      95.1%
sumbing_tdq       PASS     30      +45.3  +7.7   315.45    1.17%   40,160  27/30,     98.8%,
                                                                           19/20      97.8%
tdq_slice_revb    PASS     30      +12.2  +7.9   37.72     0.49%   22,928  27/30,     99.5%,
                                                                           20/20      99.5%
sumbing_tdq_revb  PASS     31      +26.5  +7.7   315.58    1.17%   40,160  27/30,     99.8%,
                                                                           19/20      99.8%
================  =======  ======  =====  =====  ========  ======  ======  =========  =========

The top's power counts each slice with the power of its own run. Every configuration had no DRC
marker in the judged rules, no router marker, and clean LVS to the cells' pins. The last lines of
the rev-B top's report were::

  PASS  drc          3 of 3 items passed, 1347 s
        note: the deck ran on 303 of the die's 1512 windows; --seed draws others
        note: 265793 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: ... power_mw=315.58 period_ns=1 setup_slack_ns=0.026535 hold_slack_ns=0.007718 ...
  SIGNOFF PASS sumbing_tdq_revb: 31 passed; not applicable: antenna, rebuilt, faults

The mutants that survived the first call within the bars are listed below. Section 8 gives those
that the second call left.

=================  ======  =========  ===================================================================
Configuration      Number  Draw       Mutant
=================  ======  =========  ===================================================================
tdq_slice          12      all        ``u_store.u_arbiter.read1_first`` stuck at 0
tdq_slice, both    21      all        bit 12 of the zero result constant inverted in ``g_adder[7]``
tdq_slice, both    29      all        ``g_adder[4]`` sticky mask bit 1 stuck at 0
tdq_slice, both    34      all        ``g_adder[3]`` shift bit 1 stuck at 1 in the sticky mask compare
tdq_slice          114     control    ``u_store.u_write_queue.empty`` inverted
sumbing_tdq, both  12      all        ``'!beat_q'`` inverted in ``u_dispatch.u_slot_gate.enable``
sumbing_tdq, both  15      all        CTRL crossing's source reset synchronizer ``stage2`` stuck at 1
sumbing_tdq, both  17      all        ``u_slice2`` combine buffer ``write_pointer[0]`` stuck at 1 in the
                                      enable of entry 3's clock gate
sumbing_tdq, both  93, 94  control    ``u_slice5`` command queue 1 ``push`` stuck at 1 in the enable of
                                      entry 7's clock gate
=================  ======  =========  ===================================================================

3 Own checks
------------

Both revisions passed every own check. The figures are listed below, rev A first where they
differ.

==========================  ======================================================================
Check                       Result
==========================  ======================================================================
Scan shift, slice           4 chains of 1,416 flops (rev B: chain 1 of 1,417, inverting), 256
                            bits each, 0 wrong
Scan shift, top             chains 0 to 3 of 13,556 to 13,568 flops through all slices, chain 4 of
                            234 flops on hclk, 0 wrong
Control outputs             15 outputs, 121 samples after reset, 0 unknown, and 0 unlike the
                            reference from two random start states
Utilization, slice          51.98% at the start, 54.23% (rev B 54.25%) routed
SLVT share                  slice 14.98% (15.01%), top 1.89% (1.90%), whole design 12.62%
                            (12.65%)
Placed cells                223,392 (223,584), -10.6% from the planned 250,000
Channels                    7 of 11.90 um
Pin order                   604 slice pins, 4,211 top pins, as frozen
IR split                    VDD 0.416% + 1.174% = 1.590%, VSS 0.491% + 1.157% = 1.648%
Slice at the top's vias     VDD 0.552%, VSS 0.596% (share 0.8%), sums 1.726% and 1.754%
Flat timing                 setup +10.5 ps (slow), hold +7.7 ps (fast), both modes
ECO size, slice             77 of 22,909 cells added, resized or moved, 0.336%; ``store_high`` on
                            leaf ``clknet_leaf_30_clk`` (18 rev A registers) and between
                            ``write_pointer[1]`` and ``[0]`` of egress FIFO 0 in its scan chain
ECO size, top               2 cells resized, 0.005%
==========================  ======================================================================

4 Clock figures and hold cells
------------------------------

The clock figures equal those of run clock_figures_1 to the last digit, and the hold cell count is
the same 12,105. Rev B moves the slice's greatest fast-corner latency to 174.2 ps and its port
register skew to 22.6 ps, and leaves the top's figures within 0.1 ps.

5 Hand-off package
------------------

``make handoff`` wrote 20 files to each revision's package. The sums of the GDS files are given
below. Both manifests equal, file for file, those of a build of the same commit in another folder
made before the release run, so the sums are stable over rebuilds.

========  ===================  ================================================================
Package   File                 SHA-256
========  ===================  ================================================================
rev_a     ``sumbing_tdq.gds``  21be0575d6d5dde91e8d7c3b85b8609f3b78e95e099a46a21248fd45888ac26e
rev_a     ``tdq_slice.gds``    7dfa2304c0685a49ee571515c75346b688d984800a6e8da555f3f59175d20880
rev_b     ``sumbing_tdq.gds``  ba31a635e21e242644b06368452ff31ea13e668fcc094c02b3d9282e2e3ea962
rev_b     ``tdq_slice.gds``    a2b4181ffd78506a35f2a528301a6f29bd308458e22fb868289f560f8cc01d4c
========  ===================  ================================================================

The LEF views of both revisions are equal (``sumbing_tdq.lef`` 79bccce1..., ``tdq_slice.lef``
b649963d...).

6 Run record
------------

A release run may not write ``runs/signoff.csv``. The figures were renewed by a whole run with
``--record`` of each configuration on the release run's build and commit, with its own output
folder and four cores. All four passed (28, 29, 29 and 30 checks, the record check aside). Every
figure that they wrote equals the release run's report of the same configuration to the digits
that the file keeps. The rows that changed are listed below.

================  ===============  ==========  ==========
Configuration     Figure           Before      After
================  ===============  ==========  ==========
sumbing_tdq       wire_length_um   349,902     348,727
sumbing_tdq_revb  power_mw         315.661     315.576
sumbing_tdq_revb  setup_slack_ns   0.033516    0.026535
tdq_slice_revb    cell_area_um2    3,944.23    3,943.09
tdq_slice_revb    hold_slack_ns    0.007441    0.007949
tdq_slice_revb    setup_slack_ns   0.012114    0.012232
tdq_slice_revb    power_mw         37.7339     37.7232
tdq_slice_revb    wire_length_um   212,893     212,312
================  ===============  ==========  ==========

The old rev-B rows came from a superseded ECO run, and each lay within the record check's 2% of
the release run's figures, so the release run's record checks passed before the renewal.

7 Not run
---------

The DRC deck ran on 36 of 150 windows of the slice and 303 of 1,512 of the top, as drawn by the
sign-off command. LVS traced metal and vias to the cells' pins, and no device was extracted. No run
reads the top's LEF or Liberty views back, and the Murphi models (``make model``) are not part of
the call.

8 Second call
-------------

The first call left nine mutants alive within the bars (section 2). The testbench then gained the
exact FP32 accumulation cases and the read conflict checks of Specification, section 15.3, which
catch the slice draw's mutants 12, 21, 29 and 34, and ``make signoff`` ran again in the same way on
a fresh clone of commit ace5e17. This second call is the release run of release 1.0. It started at
17:40:12 UTC, with a CI run of the same commit beside it for the first 15 minutes, and ended with
``make signoff: 15 steps passed in 69 min``. Every step passed.

The second call printed the same sign-off verdicts and figures lines as the first, the same own
check lines, clock figures and hold cells, and differed only in the testbench figures listed below.
The hand-off manifests of both revisions equal the first call's file for file, so the GDS sums of
section 5 stand. The figures in ``runs/signoff.csv``, renewed after the first call (section 6),
equal the second call's reports, whose record checks passed.

================  ======================  ======================
Configuration     Mutants, all and        Lines and branches
                  control
================  ======================  ======================
tdq_slice         30/30, 19/20            97.7%, 95.6%
sumbing_tdq       27/30, 19/20            99.0%, 98.0%
tdq_slice_revb    30/30, 20/20            100.0%, 100.0%
sumbing_tdq_revb  27/30, 19/20            100.0%, 100.0%
================  ======================  ======================

The five mutants below survive the second call's draws. Each was run on the mutated bench with
every run, and none can change what the ports show under inputs that the Interface allows, for the
reasons given. They stay open as survivors, because the sign-off command's proof did not settle
them at this size.

============================  ====================================================================
Mutant                        Why no port can show it
============================  ====================================================================
slice 114 (control):          In rev A a write always wins its bank, so the queue's pop equals
write queue ``empty``         its push and its level stays 0. With ``empty`` inverted at level 0,
inverted                      store and drain both follow the push, the level stays 0 and both
                              pointers advance together over entries that nothing reads. The
                              rev-B draw catches the same mutant (``+test=latency``).
top 12: ``!beat_q`` inverted  The slot register then also loads at beat 1, with the next block's
in the dispatch slot gate     slot, which equals the held one except for the first block after a
                              reset. The quantizer takes the slot only at beat 0, and the block
                              owner feeds only the scale clash rule, for which no read can exist
                              before the first block commits.
top 15: CTRL crossing's       The core side then does not close on ``hresetn`` and may take the
source reset synchronizer     held CTRL word once more, which is the value that it already has.
``stage2`` stuck at 1         A comparison of both handshakes over 3,000 random writes and resets
                              for each of 8 seeds gave the same values at the core, at most 28
                              cycles earlier, and the specification sets no earliest arrival.
top 17: ``u_slice2`` combine  Entry 3's clock gate also opens at the push into entry 2, and the
buffer ``write_pointer[0]``   block's next beat writes entry 3 one cycle later. The early write
stuck at 1 in entry 3's       could only lose a beat that is still in entry 3, which needs more
gate enable                   space than the three-block output reservation gives.
top 93 (rev B 94):            Entry 7 is written again while the write pointer is 7, which
``u_slice5`` command queue 1  matters only when the queue is full and its head is entry 7. A full
``push`` stuck at 1 in entry  queue holds all 8 credits, so its head would have to lose seven
7's gate enable               cycles in a row, and a read never loses more than two
                              (Specification, section 6.3).
============================  ====================================================================
