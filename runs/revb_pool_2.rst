Spare pool, second layout
=========================

1 Aim
-----

Release 1.2's first layout held 14 strong inverters (INVx4) beside the bank arbiter for a rev-B
patch that wires 9, under the twice-the-need rule of section 16.1 of the specification. This run
record gives the second layout of the rev-A slice, whose pool meets that rule for every master, the
patcher change that its trial needed, a count check of the pool against the patch, a dependency
fix of the top's flow, a retry of the sign-off's frozen check of the rev-B top, and a reading of
why the slice's IR drop rose in release 1.2. All runs are on the working build at eight threads
for routing and four elsewhere; the sign-off runs are the record runs below.

2 Strong inverters beside the arbiter
-------------------------------------

The first attempt of release 1.2 raised INVx4 from 14 to 20 on top of the pool, which moved rev
A's own placement enough that its global routes missed setup by 34 ps (``revb_pool_1``). This time
the near share trades six AND2x2 for six INVx4, cells of the same width (0.324 um), so that the
pool's count (346 spares, 44 tie cells) and area stay as they were:

====================  ==================  ==================
Master                Near share before   Near share now
====================  ==================  ==================
INVx4                 14                  20
AND2x2                64                  58
====================  ==================  ==================

AND2x2 keeps 58 beside the arbiter for a need of 18. Rev A then met its flow's timing (setup
+34.4 ps at SS, hold +8.2 ps at FF after the final stage), but the trial of rev B on it missed
setup at SS by 73.6 ps, on the write queue's ``stored_valid`` into bank 1's address::

  u_store.u_write_queue.stored_valid$_DFF_P_/QN     363.0
  rebuffer648/Y (BUFx2, 15 loads)                   429.9
  _21673_/Y (OAI22x1)                               474.7
  _21678_/Y (INVx1)                                 535.2
  rebuffer4429/Y (INVx1, 6 loads, 145 ps slew)      627.4
  spare_XNOR2x1_ASAP7_75t_L_50/Y ...                678.8   first spare of eleven
  u_store.g_bank[1].u_sram.u_ram/addr_in[7]        1244.8   required 1171.2, slack -73.6

The patch enters the pool from ``rebuffer4429``, the second stage of an inverter pair that repair
had put on the OAI22's output: the net carries the function the patch needs, and the patcher took
the nearest of the rev-A nets that carry it. That stage is four gate levels from the register,
weak and loaded, and lies two levels after the OAI22 output with the same function. The patcher
now takes, of the rev-A nets with the needed function, the one with the earliest estimated arrival
(30 ps a gate level, a hold cell counted twice, and 1 ps a um from the net's driver to the mean of
the pins it is to drive), the nearest among equals. On the same rev A the trial then read::

  eco: 82 spare gates and 0 spare flops wired, 137 pins moved, 24 gates of rev A left unloaded
  eco: 210368 cells, none added, removed, moved or resized
  eco: 188 nets routed again
  eco after at slow: setup 9.403266906738281 ps, hold 14.995361328125002 ps
  eco after at fast: setup 165.95785522460938 ps, hold 8.224365234375 ps
  REVB TRIAL PASS

The same path now enters the pool at 619.3 ps from an AO32x1 two levels earlier and meets with
+9.4 ps. The patch is 82 spares again, of the same masters and counts as the first layout's.

3 Pool count against the patch
------------------------------

``make revb-trial`` now also runs ``signoff/checks/pool_need.py``, which counts each master's
spares within 15 um (a square box, as the pool is placed) of the arbiter's ``read1_first`` flop in
the routed rev-A DEF and fails where a master that the patch wires has fewer than twice its need.
On this layout (``build/checks/pool_need.txt``):

====================  =====  ======  =========  ======
Master                Need   Beside  Elsewhere  Result
====================  =====  ======  =========  ======
AND2x2                18     58      4          met
OR2x2                 13     30      4          met
INVx4                 9      20      2          met
NAND2x1               7      18      4          met
OAI21x1               7      18      4          met
INVx1                 6      36      4          met
NOR2x1                5      17      5          met
AND2x4                3      12      2          met
NOR2x2                3      8       2          met
AOI21x1               3      7       5          met
XOR2x1                3      7       3          met
XNOR2x1               2      8       2          met
NAND2x2               1      8       2          met
OAI22x1               1      6       4          met
BUFx4                 1      4       2          met
====================  =====  ======  =========  ======

AOI22x1, BUFx2, HB1xp67 and SDFHx1 are not used by the patch (8, 5, 8 and 4 beside). Legalization
moves a few spares over the box's edge, so the counts beside differ by one or two from the pool's
settings for AOI21x1, BUFx2, NOR2x1 and XOR2x1; the check reads the placed DEF. In all, 317 spares
and tie cells stand beside the arbiter and 73 elsewhere. On release 1.2's first layout the same
check fails with ``POOL NEED FAIL: INVx4_ASAP7_75t_L 14 beside for a need of 9``, and its
self-test (``make check-pool-need-test``, in CI) passes one small DEF and patch pair and fails four:
too few beside, two of four spares 20 um away, no anchor register, and a patch report without its
cell list.

4 Top stages and the slice's views
----------------------------------

The top's floorplan stage keyed on the slice's views, but its later stages keyed only on the stage
before. The second slice has the same outline and pins, so the top's floorplan came out byte for
byte the same and make kept every later stage, although the top's repair times against the
slice's new Liberty views. Each stage of the top now keys on the slice's views too, and the top was
rebuilt from its power grid on. A clean build, as in the release call, was never affected.

5 The rev-B top's frozen check again
------------------------------------

The sign-off command, now version 1.6d, was run on the rev-B top's frozen check alone
(``signoff run signoff/sumbing_tdq_revb.toml --only frozen``) on 2026-12-25 before this layout was
built. It stops as before::

  OPEN  frozen       0 of 1 items passed, 7 s
          error run: frozen.start is the final layout itself [open: tool: ...]

The item stays on the pending list as a tool fault, ``make check-top-frozen`` stands in for it, and
the rev-B top runs without the release bars.

6 Timing views of the slice, one corner a session
-------------------------------------------------

The sign-off command's notes now warn that a block's timing views written with several corners
loaded give the fast view the slow corner's clock-to-output, which hides hold misses at the top.
The slice's views are written by ``flow/abstract_slice.tcl`` in one session a corner, with only
that corner's Liberty read (``flow/libraries.tcl``). Read from the views of this layout, the
clock-to-output arcs (first table value of each rising-edge arc, 632 arcs) are:

========  ==========  ===========  =========
View      Least (ps)  Median (ps)  Most (ps)
========  ==========  ===========  =========
slow      346.2       460.9        551.6
typical   259.0       344.9        416.2
fast      209.1       280.1        342.0
========  ==========  ===========  =========

So the fast view carries the fast corner's delays.

7 Why the slice's IR drop rose in release 1.2
---------------------------------------------

Release 1.2's first slice read 0.55% on VDD and 0.53% on VSS, against 0.38% and 0.29% in
release 1.1. ``runs/ir_compare.py`` read the slice's sign-off folders of both releases' release
calls, from their kept build folders:

- The power grid is the same: the special nets of both DEFs have the same digest.
- The worst VDD node is at the same place in both, (7.992, 122.850) um, the left end of a row beside
  a 64x21 SRAM, with 2.68 mV in release 1.1 and 3.87 mV in release 1.2. The power within 10 um of
  it is 1.193 and 1.204 mW, but the cells on the two rows that share its rail within 5 um of the row
  end draw 15.75 and 20.66 uW: a run of repair inverters (INVx1 and INVx2) at the row end, which
  the rail feeds from one side only.
- The worst VSS node moved to (19.440, 96.660) um, another row end beside a macro, where the two
  rows within 5 um draw 31.76 uW against 7.31 uW in release 1.1: three BUFx5 repair buffers (8.4,
  8.2 and 4.1 uW) and an INVx8 sit there.
- The average drop rose by 5 uV only (0.276 to 0.281 mV on VDD).

So the rise is local: repair buffers that placement put at row ends beside the SRAMs, on rail
stretches fed from one side. The pool's gates switch nothing, and the whole pool draws 0.42 uW of
leakage and 10.1 uW in its eight flops' clock pins. This second layout reads 0.46% on VDD and 0.42%
on VSS, both worst near (19.8, 96.3) um, the same row end as release 1.2's first VSS node. No
release keeps such cells off the row ends; that is a listed limit.

8 Flat timing of the rebuilt top
--------------------------------

The first top rebuilt around this slice passed its sign-off (hold +2.1 ps at FF), but the own
flat timing check (``make check-flat-timing``, both netlists with the sign-off's parasitics) read
hold at FF short::

  FAIL  flat timing func fast hold: worst slack -4.4 ps at u_combine_dist.u_stage.g_region[3].spare_data_q[61]$_DFF_P_/D

The path runs from a slice's combine buffer register out of its ``comb_out_data[61]`` pin into the
top's combine stage. Against the slice's view, the top's leaf buffer ``clkbuf_leaf_3_clk`` that
drives the slice's clock pin takes 26.6 ps with 22.6 ps of slew; flat it takes 21.3 ps with 10.3
ps, since the view lumps the slice's clock input wire into its pin capacitance. The slice's own
arc is about the same both ways (213.8 ps in the view, 212.7 ps flat). So a path that a slice
launches arrives earlier flat than the top's sign-off and flow assume. The hold recovery stage,
which already gave the top's input ends their flat margins, now also gives ends launched by a
slice hold slack at FF. With 12 ps, flat timing still read -2.2 ps at ``spare_data_q[60]``, which
the flow's two-corner session had read at +12.4 ps, so the margin is 20 ps: the stage then put 264
hold cells on input and slice-launched ends, and flat timing on that top's sign-off parasitics
(``signoff run ... --only parasitics``) read::

  PASS  flat timing func slow hold: worst slack 11.4 ps at u_descriptor.desc_count_q[0]$_DFF_P_/SI
  PASS  flat timing func fast hold: worst slack 4.6 ps at u_combine_dist.g_lane[4].lane_q[13]$_DFF_P_/D

The same check had failed once before on a real miss, so it is seen to fail.

9 Record runs
--------------

Whole sign-off runs with ``--record`` of the four configurations on this layout, in that order,
wrote ``runs/signoff.csv`` (slice and rev-B slice runs side by side at four threads each, then both
tops side by side, after the top was rebuilt as in section 8):

====================  ==============  ==========  =========  =========  ======  ============  =====
Configuration         Verdict         Setup SS    Hold FF    Power      Placed  IR drop       Time
                                      (ps)        (ps)       (mW)       cells   (VDD, VSS)    (min)
====================  ==============  ==========  =========  =========  ======  ============  =====
tdq_slice             PASS, 28        +37.8       +8.4       32.04      23,958  0.46%, 0.42%  21
tdq_slice_revb        PASS, 29        +29.2       +8.5       32.07      23,958  0.46%, 0.42%  22
sumbing_tdq           PASS, 29        +109.6      +6.1       270.51     36,233  1.00%, 1.08%  54
sumbing_tdq_revb      OPEN, 29        +109.6      +6.1       270.75     36,233  1.00%, 1.08%  53
                      passed, frozen
                      open
====================  ==============  ==========  =========  =========  ======  ============  =====

The count after each verdict is the checks passed; ``record`` is not applicable in a run that
writes the record. The rev-B slice's frozen check passed with cells added, removed, resized and
moved 0 and 204 nets routed again by its own count (the ECO script counts 188 nets whose pins
changed). Mutants caught: slice 100% of all and 95% of control mutants, rev-B slice 100% and 100%,
top 90% and 95%. The top runs are those of the top with the flat hold margins of section 8; the
first top rebuilt around this slice, without them, had passed its record runs with +109.3 ps and
+2.1 ps (36,119 placed cells), and those figures were overwritten. Against release 1.2's first
layout the top's setup rose from +40.7 to +109.6 ps, its hold rose from +5.4 to +6.1 ps at FF,
and its placed cells fell from 36,762 to 36,233.

10 Not run
----------

The release calls on this layout are recorded in ``release_1_2`` (calls 3 and 4). The macro clock checker
binds to the RTL wrappers and was not run on the routed netlists. The patcher's delay estimate
(30 ps a level, 1 ps a um) was set from the failing path's stage delays and not fitted further; no
other weights were tried.
