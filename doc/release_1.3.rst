================================
sumbing-tdq Release 1.3
================================

Release 1.3 of sumbing-tdq adds a 1.1 GHz speed grade to the 1.0 GHz grade of release 1.2 (commit
e74eb3d). The function, pins, bus order, outline, macros, port budgets of the top, locked limits of
the 1.0 GHz grade and testbench are release 1.2's. One layout of each revision serves both grades:
both levels are closed at 0.909 ns at SS, 0.63 V, 100 C, and each routed layout is signed off at
both periods, eight configurations in all. The release run is ``make signoff`` on a clean checkout
of commit d826fa0, call 3 of run record ``release_1_3``; later commits change documents only.

1 Changes
=========

The grade (Specification, section 14.7)
   Each level and mode keeps one SDC, which takes the core and fabric periods and the port budgets
   from the configuration's mode variables and stops when one is missing. New configurations
   ``tdq_slice_1100``, ``sumbing_tdq_1100``, ``tdq_slice_revb_1100`` and ``sumbing_tdq_revb_1100``
   include their level's locked 1.1 GHz limits, and their design descriptions (written by
   ``designs/grade.py``) run ``clk`` at 0.909 ns and ``hclk`` at 2.2725 ns, 2.5 core periods, as
   the testbench drives it. The top's port budgets stay absolute (0.40 ns on the NoC buses, 0.50
   ns on routing and descriptors, 1.25 ns on AHB-Lite). The slice's strip budget is 510 ps at 1.1
   GHz, which keeps the slice's 399 ps of 1.0 GHz for its read multiplexers (section 14.2). Every
   top configuration names its own grade's slice run, and the slices are signed off before the
   tops. ``make check-grades`` compares the grades' figures in the flow, the configurations, the
   design descriptions and the SDCs, with a self-test in CI.

The layout closes at 1.1 GHz
   Synthesis and every layout stage of both levels read the SDCs at 0.909 ns (``flow/grades.mk``).
   No RTL changed: every class of the gap run closed in the layout (section 2).

Rev B at 1.1 GHz (section 16.1)
   The spare pool's gates are SLVT, chosen before rev A's placement from the gap run's rev-B class.
   The pool holds OR2x2 36 and AOI21 12 beside the arbiter, for the patch's 17 and 5, traded for 8
   AND2x2 and 4 INVx1. The patcher takes a gate's copy of a signal before a register's own output,
   after three taps on the reset register's output had cost rev-A paths 142 ps. Spare flops take
   dont_touch once the tree is built, since setup repair at 0.909 ns had sized one up. Rev A keeps
   its 150 ps setup reserve on every end that rev B changes.

Flat hold at the top's outputs (section 14.6.3)
   Flat timing across both levels counts the output budgets from a slice register, which the
   slices' trees clock about 30 ps later at FF than the top's own reference. The top's hold
   recovery now gives output ends 42 ps of hold slack at FF, besides the input and slice-launched
   ends' margins.

Hand-off and CI
   The hand-off packages carry ``grade_1000.tcl`` and ``grade_1100.tcl`` for an integrator's
   timer. CI runs the sources and the bench at 0.909 ns (``make function-1100``).

2 Gap run and what closed each class
====================================

Release 1.2's routed layouts, timed unchanged with the 1.1 GHz constraints and the 1.0 GHz port
budgets (``runs/gap_run_1``):

=============================  =========  ====  ========  ==================================================
Class                          Level      Ends  Worst ps  Closed by
=============================  =========  ====  ========  ==================================================
accumulation                   slice       478     -53.2  synthesis and repair at 0.909 ns (logic 96%, 32
                                                          cells; seven were not SLVT), no RTL change
egress read                    slice       130     -20.5  the slice's 399 ps kept (strip budget 510 ps)
SRAM enables and clock gates   slice         2     -38.5  the same budget: the input paths gain 90 ps
port paths                     slice        19      -4.8  the same budget (``comb_out_data``)
rev-B patch                    rev-B        30     -61.8  SLVT spares, the pool's counts, no register tap
                               slice                      (``runs/fast_grade_1``, trial tries 2 to 5)
descriptor, exponent round     top           0         -  nothing failed; the top's worst own path met by
trip, combine distribution,                               18.6 ps; the only failing item was the slice
the rest                                                  view's minimum period (965.8 ps)
=============================  =========  ====  ========  ==================================================

3 Both grades and both revisions
================================

The eight configurations of the release call (call 3 of ``runs/release_1_3``, commit d826fa0),
whose figures equal the record runs' in ``runs/signoff.csv``. Setup is the worst at SS and hold the
worst at FF over both modes; power is on the sign-off workload at the grade's period (the same
workload, at 2.5 ns of ``hclk`` and 1.0 ns of ``clk``, or 2.2725 ns and 0.909 ns); IR drop is the
sign-off's on the worse rail. Written by ``runs/grade_figures.py``.

=====================  =======  ===========  ==========  =========  ==========  ======
Configuration          Verdict  Period (ns)  Setup (ps)  Hold (ps)  Power (mW)  IR (%)
=====================  =======  ===========  ==========  =========  ==========  ======
tdq_slice                 PASS        1.000       +59.5       +3.9       32.37    0.45
tdq_slice_1100            PASS        0.909       +26.1       +3.9       34.25    0.49
sumbing_tdq               PASS        1.000      +118.2       +5.1      273.12    1.03
sumbing_tdq_1100          PASS        0.909       +27.2       +5.1      289.58    1.11
tdq_slice_revb            PASS        1.000       +59.5       +3.8       32.41    0.45
tdq_slice_revb_1100       PASS        0.909       +26.2       +3.8       34.30    0.49
sumbing_tdq_revb          OPEN        1.000      +118.2       +5.1      273.45    1.03
sumbing_tdq_revb_1100     OPEN        0.909       +27.2       +5.1      289.95    1.11
=====================  =======  ===========  ==========  =========  ==========  ======

The own checks whose figures follow the period, at each grade (1.0 / 1.1 GHz): flat timing across
both levels meets setup by 116.7 / 25.7 ps and hold by 6.8 ps at SS and 5.1 ps at FF at both
grades, in both revisions. The slice fed at the top's vias drops 0.474% / 0.515% on VDD and 0.357%
/ 0.385% on VSS, and with the top's own drop the sums are 1.482% / 1.581% on VDD and 1.385% /
1.495% on VSS, against 3% a rail. The clock figures are the same at both grades, since one layout
serves both.

Placed cells of each level's routed netlist by kind, against release 1.2's: spare and tie cells of
the pool, hold cells (HB cells and the cells that hold repair and the flat margins name), and speed
cells, the buffers that setup repair inserts. Sizing and threshold swaps add no cell and show in the
SLVT share. The same layout serves both grades, so each level has one count.

============  ==========  ==========  =========  =========  ========  ========  =========  =========  ==========  ==========
Level         Placed 1.2  Placed 1.3  Spare 1.2  Spare 1.3  Hold 1.2  Hold 1.3  Speed 1.2  Speed 1.3  SLVT % 1.2  SLVT % 1.3
============  ==========  ==========  =========  =========  ========  ========  =========  =========  ==========  ==========
slice, rev A       23958       24533        390        388      1112      1159       1945       2166       21.18       27.64
top, rev A         36233       38393          0          0      8021     10284       1801       1766        2.99        4.70
slice, rev B       23958       24533        390        388      1112      1159       1945       2166       21.18       27.64
top, rev B         36233       38393          0          0      8021     10284       1801       1766        2.99        4.70
============  ==========  ==========  =========  =========  ========  ========  =========  =========  ==========  ==========

Rev B changes no cell at either level, so its counts equal rev A's. The slice's cells grew by 575,
221 of them speed cells and 47 hold cells; the top's by 2,160, of which 2,263 more hold cells
(2,512 for the flat margins against 264 in release 1.2) and 35 fewer speed cells.

4 Release 1.2 against release 1.3 at 1.0 GHz
============================================

The figures below come from the sign-off reports and own checks at 1.0 GHz of release 1.2's
release call (call 4, commit e74eb3d) and of release 1.3's (call 3, commit d826fa0), revision A,
on the same sign-off workload. They were written by ``runs/release_figures.py`` from the two
release builds. Each change is the later figure less the earlier. Power and IR drop rest on the
SRAMs' Liberty and the macro power of the limits, so they are estimates.

4.1 Slice
---------

The slice's power in mW on the sign-off workload is listed below. Internal, switching and leakage power are those of the instances, macros included, from Liberty. The macros' total adds the 3.0 mW per 256x64 bank and 0.4 mW per 64x21 scale store that the limits state for IR analysis.

===================  ===========  ===========  ======
Power (mW)           release 1.2  release 1.3  Change
===================  ===========  ===========  ======
Workload (ns)               2555         2555       0
Total                     32.042       32.368  +0.326
Macros                    20.708       20.709  +0.001
Clock network              1.491        1.604  +0.113
Sequential                 4.161        4.169  +0.008
Combinational              5.683        5.887  +0.204
Internal                  13.775       13.999  +0.223
Switching                  5.143        5.231  +0.088
Leakage                    0.724        0.739  +0.015
Macros from Liberty        8.308        8.309  +0.001
Macros added              12.400       12.400   0.000
===================  ===========  ===========  ======

Each SRAM's access duty (static probability of ce_in) and the share of cycles in which its clock pin toggles are listed below, from the workload's activity.

======  ================  ================  ======  ===================  ===================  ======
Macro   Duty release 1.2  Duty release 1.3  Change  Clocked release 1.2  Clocked release 1.3  Change
======  ================  ================  ======  ===================  ===================  ======
bank 0            0.6575            0.6575  0.0000               0.6575               0.6575  0.0000
bank 1            0.6575            0.6575  0.0000               0.6575               0.6575  0.0000
bank 2            0.6575            0.6575  0.0000               0.6575               0.6575  0.0000
bank 3            0.6575            0.6575  0.0000               0.6575               0.6575  0.0000
scale             0.1644            0.1644  0.0000               0.1644               0.1644  0.0000
======  ================  ================  ======  ===================  ===================  ======

Each SRAM's internal power in mW is listed below, from the power run's instance table, with the part drawn at its clock pin (the Liberty energy of the clock pin times its toggle rate).

======  ====================  ====================  ======  =====================  =====================  ======
Macro   Internal release 1.2  Internal release 1.3  Change  Clock pin release 1.2  Clock pin release 1.3  Change
======  ====================  ====================  ======  =====================  =====================  ======
bank 0                1.7805                1.7805  0.0000                 1.7688                 1.7688  0.0000
bank 1                1.7805                1.7805  0.0000                 1.7688                 1.7688  0.0000
bank 2                1.7805                1.7805  0.0000                 1.7688                 1.7688  0.0000
bank 3                1.7805                1.7805  0.0000                 1.7688                 1.7688  0.0000
scale                 0.4465                0.4465  0.0000                 0.4422                 0.4422  0.0000
======  ====================  ====================  ======  =====================  =====================  ======

Placed standard cells and the worst slack over every mode and corner are listed below. Spare and tie cells are those of the spare pool. Hold cells are the other HB cells and the cells named by hold repair in the final netlist.

======================  ===========  ===========  ======
Figure                  release 1.2  release 1.3  Change
======================  ===========  ===========  ======
Placed cells                  23958        24533    +575
Spare and tie cells             390          388      -2
Hold cells                     1112         1159     +47
Other cells                   22456        22986    +530
Worst setup slack (ps)         37.8         59.5   +21.6
Worst hold slack (ps)           8.4          3.9    -4.5
======================  ===========  ===========  ======

4.2 Top
-------

The top's power in mW is listed below. Internal, switching and leakage power are those of the top's own cells. Every slice counts as a macro at the power of its own sign-off run, which appears as macros added.

===================  ===========  ===========  ======
Power (mW)           release 1.2  release 1.3  Change
===================  ===========  ===========  ======
Workload (ns)               2555         2555       0
Total                    270.511      273.116  +2.605
Macros                   256.338      258.948  +2.610
Clock network              3.163        2.871  -0.292
Sequential                 6.652        6.641  -0.012
Combinational              4.358        4.657  +0.299
Internal                   8.365        8.287  -0.078
Switching                  5.764        5.828  +0.065
Leakage                    0.044        0.053  +0.009
Macros from Liberty        0.000        0.000   0.000
Macros added             256.338      258.948  +2.610
===================  ===========  ===========  ======

The top holds no SRAM of its own. Its macros are the slices, listed below with the power that the top counts for each.

=================================  ===========  ===========  ======
Figure                             release 1.2  release 1.3  Change
=================================  ===========  ===========  ======
Slices                                       8            8       0
Power per slice in the top (mW)         32.042       32.368  +0.326
Power of the slice's own run (mW)       32.042       32.368  +0.326
=================================  ===========  ===========  ======

Placed standard cells and the worst slack over every mode and corner are listed below. Spare and tie cells are those of the spare pool. Hold cells are the other HB cells and the cells named by hold repair in the final netlist.

======================  ===========  ===========  ======
Figure                  release 1.2  release 1.3  Change
======================  ===========  ===========  ======
Placed cells                  36233        38393   +2160
Spare and tie cells               0            0       0
Hold cells                     8021        10284   +2263
Other cells                   28212        28109    -103
Worst setup slack (ps)        109.6        118.2    +8.6
Worst hold slack (ps)           6.1          5.1    -1.1
======================  ===========  ===========  ======

The top's hold cells by the interface whose paths they delay are listed below, from the hold cell check. An interface that a build's table leaves out holds none of its hold cells.

===================  ===========  ===========  ======
Interface            release 1.2  release 1.3  Change
===================  ===========  ===========  ======
AHB-Lite inputs               26           33      +7
AHB-Lite outputs               3           44     +41
combine inputs              1453         1400     -53
combine outputs             1027         1829    +802
descriptors inputs             2           10      +8
descriptors outputs           10            0     -10
dispatch inputs             2795         2879     +84
dispatch outputs               1            0      -1
egress inputs                100          112     +12
egress outputs              1074         2263   +1189
routing inputs               480          505     +25
scan enable inputs             5           14      +9
scan inputs                    3            5      +2
scan outputs                   0            9      +9
scan shift, clk              214          176     -38
scan shift, hclk             435          415     -20
several interfaces            43           58     +15
slice to top                 193          235     +42
top registers, clk            81          210    +129
top registers, hclk           67           64      -3
top to slice                   9           23     +14
total                       8021        10284   +2263
===================  ===========  ===========  ======

The hold buffers that each stage of the top's flow inserted or removed are listed below, from the stage logs. A flow whose final stage reads the detailed route has no hold recovery. The hold recovery log counts HB cells alone, so a hold buffer that setup repair later resized to another buffer is missing there but counted above.

=============================  ===========  ===========  ======
Stage                          release 1.2  release 1.3  Change
=============================  ===========  ===========  ======
Inserted at timing repair             4262         4717    +455
Inserted at global route                71           34     -37
HB cells before hold recovery         8310         8721    +411
Removed at hold recovery               629         1034    +405
Added at hold recovery                  43           45      +2
HB cells after hold recovery          7988        10244   +2256
=============================  ===========  ===========  ======

4.3 IR drop
-----------

Static IR drop in percent of the supply is listed below for each rail. The slice is given at its own sign-off feed and fed only at the top's vias. The sums add a slice's drop to the top's, as the levels' drops add.

===========================  ===========  ===========  ======
IR drop (%)                  release 1.2  release 1.3  Change
===========================  ===========  ===========  ======
Slice, own feed, VDD               0.459        0.451  -0.008
Slice, top's vias, VDD             0.474        0.474   0.000
Top, VDD                           0.998        1.008  +0.010
Slice own feed and top, VDD        1.457        1.459  +0.002
Slice at vias and top, VDD         1.472        1.482  +0.010
Slice, own feed, VSS               0.421        0.314  -0.107
Slice, top's vias, VSS             0.452        0.357  -0.095
Top, VSS                           1.080        1.028  -0.052
Slice own feed and top, VSS        1.501        1.343  -0.159
Slice at vias and top, VSS         1.533        1.385  -0.148
===========================  ===========  ===========  ======

5 Open items and known limits
=============================

- The rev-B tops are open on the frozen check, a tool fault of the sign-off command (1.6d): it
  stops with "frozen.start is the final layout itself", since rev B leaves the top's own layout
  unchanged. Both rows stand on ``signoff/pending``; ``make check-top-frozen`` compares the two
  layouts byte for byte in its place, and the rev-B tops run without the release bars. Every other
  check of them passed at both grades.
- The rev-B patch wires 93 spares (82 in release 1.2), its cones up to 14 gates deep. Its trial
  meets setup by 10.0 ps at 0.909 ns and hold by 2.3 ps at FF. The patcher's delay estimate was
  set from one path, and its choice of spares does not weigh a gate's late inputs.
- The slice's SLVT share is 27.64%, 0.36 points under the bar, the pool's 324 SLVT gates
  included.
- The slice's hold is met by 3.9 ps at FF, at an input pin whose budget has no minimum delay;
  flat timing meets hold by 5.1 ps at FF and 6.8 ps at SS at both grades.
- The top holds 2,263 more hold cells than release 1.2 (10,284): 2,512 cells give the input,
  output and slice-launched ends their flat-timing margins at FF, where the flat reference lies
  about 30 ps later than the top's own, and the flow reads the outputs lower than the sign-off.
- No RTL changed, so the specification's changes after freeze and the freeze manifest are as in
  release 1.2; the accumulation's FP32 adder keeps its structure and its two cycles.
- Every figure that rests on the SRAMs (timing through them, power, IR) is an estimate from their
  typical models. Five mutants survive within the bars, as in release 1.0.

6 Not run
=========

The gate-level macro clock checker, DRC beyond the sampled windows and LVS with devices, timing
with slow or fast SRAM models, the Murphi models, and rebuilds of releases 1.2, 1.1 and 1.0 (which
now build only in a clone with no sign-off lock beside it, where the lock check is not applicable).
The gap run's figures are not part of the release call; they come from the sign-off's timing items
on release 1.2's working build (``runs/gap_run_1``).
