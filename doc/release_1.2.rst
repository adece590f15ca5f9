================================
sumbing-tdq Release 1.2
================================

Release 1.2 of sumbing-tdq is the MoE token dispatch quantizer and combine engine of one
scale-up port group, hardened in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with the function, pins,
outline, bus order, port budgets, limits and testbench of release 1.1 (commit f99f947). It changes
how rev B is made. Rev A now carries a pool of spare cells, and rev B is a rewiring of those spares
in metal alone, so that a late approval of rev B needs new metal masks only. Both revisions of the
slice ``tdq_slice`` and the top ``sumbing_tdq`` were rebuilt. Rev A at both levels and the rev-B
slice are signed off, and the rev-B top is open on one tool fault (section 4). The release run is
``make signoff`` on a clean checkout of commit e74eb3d, call 4 of run ``release_1_2``, on release
1.2's second layout. Call 3, on the same commit, ran in a folder with no lock beside it, so the
sign-off took its lock check as not applicable, and it was stopped by hand. Call 2, on commit
7d2a63b, signed off the first layout, whose pool held fewer strong inverters beside the arbiter
than twice the patch's need; call 1, on commit f826c0d, stopped for a missing make dependency.
Their figures are kept in that run record and in ``runs/revb_pool_1``; the figures below are the
second layout's.

1 Changes
=========

The rev-A slice holds 346 spare cells and 44 tie cells beside the bank arbiter and in the south and
combine bands (Specification, section 16.1). They are made after global placement and before the
scan chains are stitched, their inputs are tied low and their outputs open, and the eight spare
flops sit on free-running clock leaves and in the chains. Every stage of the flow counts the pool
by master and stops where a count falls, and the clock tree stage's sweep of idle buffers passes
the pool over.

Rev A keeps the ``store_high`` flop, which only rev B reads, beside the arbiter. The slice input
``cmd_store_high`` and the top's broadcast to it are therefore built and timed in rev A at both
levels, and rev B needs no change of the top. Rev A also repairs the paths whose ends rev B changes
against 120 ps more setup uncertainty than the sign-off's, in the flow only, to leave room for the
patch.

Rev B's patch is the difference between the routed rev-A netlist and the rev-B function synthesized
onto the pool's masters. It reuses rev-A nets wherever one has the needed function, taking of
several such nets the one with the earliest estimated arrival, leaves the
banks' chip enables and their clock gates' enables as they are, and takes for each gate the free
spare of its master nearest to the mean of the pins on its nets. The rev-A gates that lose their
loads stay in place. Only the nets whose pins change are routed again, and no cell is added,
removed, moved or resized at either level. Rev A's layout is accepted only after a trial of this
patch on it meets setup and hold at SS and FF on extracted parasitics and the pool holds at least
twice the patch's need of each master beside the arbiter (``make revb-trial``).

Three fixes of the top came with the rebuild. Flat timing across both levels read one input end at
-2.8 ps hold at FF, because it counts the input budgets from a slice register earlier than the
top's own reference at FF as well as at SS, so the hold recovery stage now gives input ends 14 ps
of hold slack at FF besides the 22 ps at SS. On the second layout it read an end that a slice
launches at -4.4 ps at FF, since the slice's timing view slows the top's leaf buffer at the
slice's clock pin, so such ends now get 20 ps of hold slack at FF. Each stage of the top's flow
is also redone when the slice's timing views change. The rev-B top's own layout equals rev A's byte for
byte, and the sign-off's frozen check refuses a start layout equal to the final one, so that item
is on the pending list as a tool fault, with an own byte comparison in its place (section 4).

2 Figures before and after
==========================

The figures below come from the sign-off reports and own checks of release 1.1's release run and
of release 1.2's release call on its second layout (commit e74eb3d, call 4), whose figures equal
the record runs', on the same sign-off workload. They were written by
``runs/release_figures.py``. Power, IR drop and timing through the SRAMs rest on their typical
models and are estimates.

2.1 Slice
---------

The slice's power in mW on the sign-off workload is listed below. Internal, switching and leakage power are those of the instances, macros included, from Liberty. The macros' total adds the 3.0 mW per 256x64 bank and 0.4 mW per 64x21 scale store that the limits state for IR analysis.

===================  ===========  ===========  ======
Power (mW)           release 1.1  release 1.2  Change
===================  ===========  ===========  ======
Workload (ns)               2555         2555       0
Total                     32.107       32.042  -0.065
Macros                    20.710       20.708  -0.002
Clock network              1.551        1.491  -0.060
Sequential                 4.128        4.161  +0.032
Combinational              5.718        5.683  -0.035
Internal                  13.790       13.775  -0.015
Switching                  5.202        5.143  -0.059
Leakage                    0.715        0.724  +0.009
Macros from Liberty        8.310        8.308  -0.002
Macros added              12.400       12.400   0.000
===================  ===========  ===========  ======

Each SRAM's access duty (static probability of ce_in) and the share of cycles in which its clock pin toggles are listed below, from the workload's activity.

======  ================  ================  ======  ===================  ===================  ======
Macro   Duty release 1.1  Duty release 1.2  Change  Clocked release 1.1  Clocked release 1.2  Change
======  ================  ================  ======  ===================  ===================  ======
bank 0            0.6575            0.6575  0.0000               0.6575               0.6575  0.0000
bank 1            0.6575            0.6575  0.0000               0.6575               0.6575  0.0000
bank 2            0.6575            0.6575  0.0000               0.6575               0.6575  0.0000
bank 3            0.6575            0.6575  0.0000               0.6575               0.6575  0.0000
scale             0.1644            0.1644  0.0000               0.1644               0.1644  0.0000
======  ================  ================  ======  ===================  ===================  ======

Each SRAM's internal power in mW is listed below, from the power run's instance table, with the part drawn at its clock pin (the Liberty energy of the clock pin times its toggle rate).

======  ====================  ====================  ======  =====================  =====================  ======
Macro   Internal release 1.1  Internal release 1.2  Change  Clock pin release 1.1  Clock pin release 1.2  Change
======  ====================  ====================  ======  =====================  =====================  ======
bank 0                1.7805                1.7805  0.0000                 1.7688                 1.7688  0.0000
bank 1                1.7805                1.7805  0.0000                 1.7688                 1.7688  0.0000
bank 2                1.7805                1.7805  0.0000                 1.7688                 1.7688  0.0000
bank 3                1.7805                1.7805  0.0000                 1.7688                 1.7688  0.0000
scale                 0.4465                0.4465  0.0000                 0.4422                 0.4422  0.0000
======  ====================  ====================  ======  =====================  =====================  ======

Placed standard cells and the worst slack over every mode and corner are listed below. Spare and tie cells are those of the spare pool. Hold cells are the other HB cells and the cells named by hold repair in the final netlist.

======================  ===========  ===========  ======
Figure                  release 1.1  release 1.2  Change
======================  ===========  ===========  ======
Placed cells                  24007        23958     -49
Spare and tie cells               0          390    +390
Hold cells                     1231         1112    -119
Other cells                   22776        22456    -320
Worst setup slack (ps)         44.8         37.8    -7.0
Worst hold slack (ps)           6.2          8.4    +2.3
======================  ===========  ===========  ======

2.2 Top
-------

The top's power in mW is listed below. Internal, switching and leakage power are those of the top's own cells. Every slice counts as a macro at the power of its own sign-off run, which appears as macros added.

===================  ===========  ===========  ======
Power (mW)           release 1.1  release 1.2  Change
===================  ===========  ===========  ======
Workload (ns)               2555         2555       0
Total                    270.943      270.511  -0.432
Macros                   256.859      256.338  -0.521
Clock network              3.254        3.163  -0.092
Sequential                 6.684        6.652  -0.032
Combinational              4.146        4.358  +0.212
Internal                   8.511        8.365  -0.146
Switching                  5.521        5.764  +0.243
Leakage                    0.053        0.044  -0.008
Macros from Liberty        0.000        0.000   0.000
Macros added             256.859      256.338  -0.521
===================  ===========  ===========  ======

The top holds no SRAM of its own. Its macros are the slices, listed below with the power that the top counts for each.

=================================  ===========  ===========  ======
Figure                             release 1.1  release 1.2  Change
=================================  ===========  ===========  ======
Slices                                       8            8       0
Power per slice in the top (mW)         32.107       32.042  -0.065
Power of the slice's own run (mW)       32.107       32.042  -0.065
=================================  ===========  ===========  ======

Placed standard cells and the worst slack over every mode and corner are listed below. Spare and tie cells are those of the spare pool. Hold cells are the other HB cells and the cells named by hold repair in the final netlist.

======================  ===========  ===========  ======
Figure                  release 1.1  release 1.2  Change
======================  ===========  ===========  ======
Placed cells                  35879        36233    +354
Spare and tie cells               0            0       0
Hold cells                     8123         8021    -102
Other cells                   27756        28212    +456
Worst setup slack (ps)         61.2        109.6   +48.3
Worst hold slack (ps)           4.6          6.1    +1.5
======================  ===========  ===========  ======

The top's hold cells by the interface whose paths they delay are listed below, from the hold cell check. An interface that a build's table leaves out holds none of its hold cells.

===================  ===========  ===========  ======
Interface            release 1.1  release 1.2  Change
===================  ===========  ===========  ======
AHB-Lite inputs               39           26     -13
AHB-Lite outputs              19            3     -16
combine inputs              1404         1453     +49
combine outputs             1027         1027       0
descriptors inputs             3            2      -1
descriptors outputs           28           10     -18
dispatch inputs             2954         2795    -159
dispatch outputs               1            1       0
egress inputs                 88          100     +12
egress outputs              1072         1074      +2
routing inputs               451          480     +29
scan enable inputs             1            5      +4
scan inputs                    2            3      +1
scan outputs                   3            0      -3
scan shift, clk              166          214     +48
scan shift, hclk             209          435    +226
several interfaces           291           43    -248
slice to top                  78          193    +115
top registers, clk           257           81    -176
top registers, hclk           18           67     +49
top to slice                  12            9      -3
total                       8123         8021    -102
===================  ===========  ===========  ======

The hold buffers that each stage of the top's flow inserted or removed are listed below, from the stage logs. A flow whose final stage reads the detailed route has no hold recovery. The hold recovery log counts HB cells alone, so a hold buffer that setup repair later resized to another buffer is missing there but counted above.

=============================  ===========  ===========  ======
Stage                          release 1.1  release 1.2  Change
=============================  ===========  ===========  ======
Inserted at timing repair             5631         4262   -1369
Inserted at global route               278           71    -207
HB cells before hold recovery         9880         8310   -1570
Removed at hold recovery              1949          629   -1320
Added at hold recovery                 161           43    -118
HB cells after hold recovery          8094         7988    -106
=============================  ===========  ===========  ======

2.3 IR drop
-----------

Static IR drop in percent of the supply is listed below for each rail. The slice is given at its own sign-off feed and fed only at the top's vias. The sums add a slice's drop to the top's, as the levels' drops add.

===========================  ===========  ===========  ======
IR drop (%)                  release 1.1  release 1.2  Change
===========================  ===========  ===========  ======
Slice, own feed, VDD               0.383        0.459  +0.076
Slice, top's vias, VDD             0.406        0.474  +0.068
Top, VDD                           1.000        0.998  -0.002
Slice own feed and top, VDD        1.383        1.457  +0.074
Slice at vias and top, VDD         1.406        1.472  +0.066
Slice, own feed, VSS               0.285        0.421  +0.136
Slice, top's vias, VSS             0.332        0.452  +0.120
Top, VSS                           1.105        1.080  -0.024
Slice own feed and top, VSS        1.390        1.501  +0.111
Slice at vias and top, VSS         1.437        1.533  +0.096
===========================  ===========  ===========  ======


2.4 Rev B
---------

Rev B's figures against rev A's layout are listed below for both releases, from the patch reports,
the ECO's own cell count and the sign-off's frozen check.

==========================  ======================================  ======================================
Figure                      Release 1.1                             Release 1.2
==========================  ======================================  ======================================
Slice gates of the patch    95 added as new cells, 1 flop,          82 spares wired (81 gates, 1 buffer),
                            1 port buffer                           no flop
Patch by master             full library (31 masters)               AND2x2 18, OR2x2 13, INVx4 9, NAND2x1
                                                                    7, OAI21x1 7, INVx1 6, NOR2x1 5,
                                                                    AND2x4 3, NOR2x2 3, AOI21x1 3, XOR2x1
                                                                    3, XNOR2x1 2, NAND2x2 1, OAI22x1 1,
                                                                    BUFx4 1
Slice rev-A gates           47 removed, 7 resized                   24 left unloaded in place
Slice pins moved            129                                     137
Top cells                   4 resized                               none
Cells added, removed,       98 added, 47 removed, 7 resized,        0 at both levels, fill included
resized, moved              2 moved in the slice
Nets routed again           9 in the top                            204 in the slice (sign-off count),
                                                                    none in the top
GDS layers that differ      base and metal layers                   M1 to M6, V1 to V5 at both levels
Worst setup, hold (ps)      slice +44.5, +6.1; top +61.4, +4.7      slice +29.2, +8.5; top +109.6, +6.1
Power (mW)                  slice 32.14, top 271.19                 slice 32.07, top 270.75
==========================  ======================================  ======================================

The trial of rev B on rev A's pool, timed in the flow on extracted parasitics, met setup at SS with
+9.4 ps and hold at FF with +8.2 ps, and each master that the patch uses has at least twice its
need beside the arbiter (INVx4 20 for 9; ``runs/revb_pool_2``, section 3). The rev-B slice's placed cells and slack against release 1.1's
rev B are listed below.

Placed standard cells and the worst slack over every mode and corner are listed below. Spare and tie cells are those of the spare pool. Hold cells are the other HB cells and the cells named by hold repair in the final netlist.

======================  ===========  ===========  ======
Figure                  release 1.1  release 1.2  Change
======================  ===========  ===========  ======
Placed cells                  24058        23958    -100
Spare and tie cells               0          390    +390
Hold cells                     1230         1112    -118
Other cells                   22828        22456    -372
Worst setup slack (ps)         44.5         29.2   -15.3
Worst hold slack (ps)           6.1          8.5    +2.3
======================  ===========  ===========  ======


The rev-B top's figures are listed below.

======================  ===========  ===========  ======
Figure                  release 1.1  release 1.2  Change
======================  ===========  ===========  ======
Placed cells                  35879        36233    +354
Spare and tie cells               0            0       0
Hold cells                     8123         8021    -102
Other cells                   27756        28212    +456
Worst setup slack (ps)         61.4        109.6   +48.2
Worst hold slack (ps)           4.7          6.1    +1.5
======================  ===========  ===========  ======


3 Targets and results
=====================

The targets of the specification are listed below with the figures of release 1.2's record runs
and own checks. Timing is the sign-off command's worst slack over both modes with extracted
parasitics and 5% OCV, setup at the slow corner and hold at the fast corner.

==================================  ==========================  ==============================================
Target                              Limit                       Release 1.2
==================================  ==========================  ==============================================
Core clock at SS, 0.63 V, 100 C,    setup and hold slack >= 0   setup +37.8 ps slice, +109.6 ps top (rev B
5% OCV, 30 ps setup and 8 ps hold                               +29.2, +109.6), hold at FF +8.4 ps slice,
uncertainty, 1.0 GHz                                            +6.1 ps top (rev B +8.5, +6.1)
Flat timing across both levels      slack >= 0                  setup +37.8 ps, hold +11.4 ps at SS and
                                                                +4.6 ps at FF (rev B +28.2, +11.4, +5.2)
Rev-B trial on rev A's pool         setup and hold >= 0         +9.4 ps setup at SS, +8.2 ps hold at FF
Store-high broadcast in rev A       timed, slack >= 0           slice +121.3 ps setup, +54.3 ps hold; top
                                                                +268.4 ps, +126.7 ps
SLVT share                          at most 28% of cells        21.18% slice, 2.99% top, 18.29% in all
Starting utilization of the slice   52%                         52.13% in the frozen outline
Outline, pins and pin order         as release 1.0              equal at both levels in both revisions
Channels between slices             at most 12 um               11.90 um
Static IR drop, each rail           0.8% slice, 2.2% top, 3%    slice 0.459% VDD, 0.421% VSS; top 0.998%,
                                    for both levels             1.080%; sums at the top's vias 1.472%,
                                                                1.533%
Store latency without contention    at most 14 cycles           13 cycles
Dispatch, two-rank tokens           one block in 2 cycles       2.000 cycles a block
Placed cells                        about 250,000               227,897 (8 x 23,958 + 36,233), of which 3,120
                                                                spare and tie cells (8 x 390)
SRAM macros                         40                          40, each clocked through its own gate
Spare pool                          about 1 to 1.5% of the      346 spares and 44 tie cells a slice, 1.44%
                                    slice's cells, twice the    and 1.63%; at least twice the need beside
                                    patch's need beside the     the arbiter for every master the patch uses
                                    arbiter
ECO size                            40 to 80 gates, two flops,  82 spares (81 gates and a buffer), no flop;
                                    metal only                  no cell added, removed, moved or resized
DRC, router markers, LVS            none, clean                 none, clean (sampled windows, pins)
Mutants caught, all and control     26 of 30, 14 of 20          slice 30 and 19, top 27 and 19
Line and branch coverage            90%                         97.7% and 95.6% slice, 99.0% and 98.0% top
==================================  ==========================  ==============================================

4 Open items and known limits
=============================

The items below are open in release 1.2 or limit what its figures mean.

- The sign-off's frozen check of the rev-B top stops with "frozen.start is the final layout
  itself", because rev B leaves the top's own layout unchanged and the check refuses a start equal
  to the final layout. The item is on the pending list as a tool fault, ``make check-top-frozen``
  (the two DEFs byte for byte) stands in for it, and the rev-B top is run without the release bars,
  so its verdict is SIGNOFF OPEN, with every other check passed.
- The patch wires 82 spares, two over the 80 expected. It copies the grant logic and part of the
  select decode from a synthesis onto the pool's masters, whose cones are eight to eleven gates
  deep, where a patch drawn by hand would gate rev A's own write-valid signal.
- The rev-B trial meets setup by 9.4 ps and hold by 8.2 ps in the flow's own timing. Rev A reserves
  120 ps of setup for it on every end that rev B changes, in the flow only. The patcher chooses
  among rev-A nets of a needed function by an estimate of 30 ps a gate level and 1 ps a um, set
  from one failing path (-73.6 ps before the rule, +9.4 ps after) and not fitted further.
- The slice's static IR drop (0.46% on VDD, 0.42% on VSS) stays above release 1.1's (0.38%,
  0.29%), within the slice's 0.8%. The power grid is the same; the worst nodes lie at row ends
  beside the SRAMs, where repair buffers sit on rail stretches fed from one side
  (``runs/revb_pool_2``, section 7). No stage keeps such cells off those row ends, and the
  architecture planned to keep release 1.1's drop.
- The top holds 8,021 hold cells, 102 fewer than release 1.1's 8,123. 264 of them only give the
  input ends and the ends that a slice launches the hold slack that flat timing needs, since it
  reads them earlier at FF than the top's own timing does.
- The pool costs the slice 390 cells, 0.42 uW of leakage at the power corner and 10.1 uW of clock
  power for the eight spare flops on the sign-off workload, read from the power run's instance
  table.
- Five mutants survive within the bars, the same five mutations as in release 1.0.
- The sign-off DRC draws sampled windows, and LVS traces the GDS's metal and vias to the cells'
  pins and extracts no device. The SRAM models are typical only. The hand-off SPEF is the kit's
  single extraction model.

5 Not run
=========

The checks below were not run for release 1.2.

- A gate-level simulation of the macro clock checker on the routed netlists. The checker binds to
  the RTL wrappers; the sign-off's gate-level runs of the bench passed on both revisions.
- DRC on the windows that the sign-off command did not draw, and LVS with devices.
- Timing with slow or fast SRAM models, which the kit does not have.
- The Murphi models (``make model``), which run outside ``make signoff``.
- Release 1.1 was not built again for release 1.2.
