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
``make signoff`` on a clean checkout of commit 7d2a63b, recorded as run ``release_1_2`` with the
first call on commit f826c0d, which stopped for a missing make dependency.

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
onto the pool's masters. It reuses rev-A nets wherever one has the needed function, leaves the
banks' chip enables and their clock gates' enables as they are, and takes for each gate the free
spare of its master nearest to the mean of the pins on its nets. The rev-A gates that lose their
loads stay in place. Only the nets whose pins change are routed again, and no cell is added,
removed, moved or resized at either level. Rev A's layout is accepted only after a trial of this
patch on it meets setup and hold at SS and FF on extracted parasitics (``make revb-trial``).

Two fixes of the top came with the rebuild. Flat timing across both levels read one input end at
-2.8 ps hold at FF, because it counts the input budgets from a slice register earlier than the
top's own reference at FF as well as at SS, so the hold recovery stage now gives input ends 14 ps
of hold slack at FF besides the 22 ps at SS. The rev-B top's own layout equals rev A's byte for
byte, and the sign-off's frozen check refuses a start layout equal to the final one, so that item
is on the pending list as a tool fault, with an own byte comparison in its place (section 4).

2 Figures before and after
==========================

The figures below come from the sign-off reports and own checks of release 1.1's release run and
of release 1.2's release call (commit 7d2a63b), whose figures equal the record runs', on the same
sign-off workload. They were written by
``runs/release_figures.py``. Power, IR drop and timing through the SRAMs rest on their typical
models and are estimates.

2.1 Slice
---------

The slice's power in mW on the sign-off workload is listed below. Internal, switching and leakage power are those of the instances, macros included, from Liberty. The macros' total adds the 3.0 mW per 256x64 bank and 0.4 mW per 64x21 scale store that the limits state for IR analysis.

===================  ===========  ===========  ======
Power (mW)           release 1.1  release 1.2  Change
===================  ===========  ===========  ======
Workload (ns)               2555         2555       0
Total                     32.107       32.384  +0.277
Macros                    20.710       20.707  -0.003
Clock network              1.551        1.903  +0.352
Sequential                 4.128        4.131  +0.002
Combinational              5.718        5.643  -0.075
Internal                  13.790       14.067  +0.277
Switching                  5.202        5.199  -0.003
Leakage                    0.715        0.718  +0.002
Macros from Liberty        8.310        8.307  -0.003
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
Placed cells                  24007        24182    +175
Spare and tie cells               0          390    +390
Hold cells                     1231         1222      -9
Other cells                   22776        22570    -206
Worst setup slack (ps)         44.8         30.0   -14.9
Worst hold slack (ps)           6.2          7.9    +1.7
======================  ===========  ===========  ======

2.2 Top
-------

The top's power in mW is listed below. Internal, switching and leakage power are those of the top's own cells. Every slice counts as a macro at the power of its own sign-off run, which appears as macros added.

===================  ===========  ===========  ======
Power (mW)           release 1.1  release 1.2  Change
===================  ===========  ===========  ======
Workload (ns)               2555         2555       0
Total                    270.943      273.058  +2.115
Macros                   256.859      259.073  +2.214
Clock network              3.254        2.954  -0.301
Sequential                 6.684        6.643  -0.041
Combinational              4.146        4.389  +0.243
Internal                   8.511        8.253  -0.258
Switching                  5.521        5.695  +0.174
Leakage                    0.053        0.038  -0.015
Macros from Liberty        0.000        0.000   0.000
Macros added             256.859      259.073  +2.214
===================  ===========  ===========  ======

The top holds no SRAM of its own. Its macros are the slices, listed below with the power that the top counts for each.

=================================  ===========  ===========  ======
Figure                             release 1.1  release 1.2  Change
=================================  ===========  ===========  ======
Slices                                       8            8       0
Power per slice in the top (mW)         32.107       32.384  +0.277
Power of the slice's own run (mW)       32.107       32.384  +0.277
=================================  ===========  ===========  ======

Placed standard cells and the worst slack over every mode and corner are listed below. Spare and tie cells are those of the spare pool. Hold cells are the other HB cells and the cells named by hold repair in the final netlist.

======================  ===========  ===========  ======
Figure                  release 1.1  release 1.2  Change
======================  ===========  ===========  ======
Placed cells                  35879        36762    +883
Spare and tie cells               0            0       0
Hold cells                     8123         8534    +411
Other cells                   27756        28228    +472
Worst setup slack (ps)         61.2         40.7   -20.6
Worst hold slack (ps)           4.6          5.4    +0.8
======================  ===========  ===========  ======

The top's hold cells by the interface whose paths they delay are listed below, from the hold cell check. An interface that a build's table leaves out holds none of its hold cells.

===================  ===========  ===========  ======
Interface            release 1.1  release 1.2  Change
===================  ===========  ===========  ======
AHB-Lite inputs               39           31      -8
AHB-Lite outputs              19           19       0
combine inputs              1404         1582    +178
combine outputs             1027         1027       0
descriptors inputs             3           10      +7
descriptors outputs           28            2     -26
dispatch inputs             2954         3102    +148
dispatch outputs               1            1       0
egress inputs                 88          105     +17
egress outputs              1072         1072       0
routing inputs               451          473     +22
scan enable inputs             1            4      +3
scan inputs                    2            3      +1
scan outputs                   3            0      -3
scan shift, clk              166          203     +37
scan shift, hclk             209          428    +219
several interfaces           291           59    -232
slice to top                  78          255    +177
top registers, clk           257           76    -181
top registers, hclk           18           69     +51
top to slice                  12           13      +1
total                       8123         8534    +411
===================  ===========  ===========  ======

The hold buffers that each stage of the top's flow inserted or removed are listed below, from the stage logs. A flow whose final stage reads the detailed route has no hold recovery. The hold recovery log counts HB cells alone, so a hold buffer that setup repair later resized to another buffer is missing there but counted above.

=============================  ===========  ===========  ======
Stage                          release 1.1  release 1.2  Change
=============================  ===========  ===========  ======
Inserted at timing repair             5631         4761    -870
Inserted at global route               278           87    -191
HB cells before hold recovery         9880         8742   -1138
Removed at hold recovery              1949          638   -1311
Added at hold recovery                 161           47    -114
HB cells after hold recovery          8094         8476    +382
=============================  ===========  ===========  ======

2.3 IR drop
-----------

Static IR drop in percent of the supply is listed below for each rail. The slice is given at its own sign-off feed and fed only at the top's vias. The sums add a slice's drop to the top's, as the levels' drops add.

===========================  ===========  ===========  ======
IR drop (%)                  release 1.1  release 1.2  Change
===========================  ===========  ===========  ======
Slice, own feed, VDD               0.383        0.553  +0.169
Slice, top's vias, VDD             0.406        0.575  +0.169
Top, VDD                           1.000        1.008  +0.009
Slice own feed and top, VDD        1.383        1.561  +0.178
Slice at vias and top, VDD         1.406        1.583  +0.178
Slice, own feed, VSS               0.285        0.529  +0.243
Slice, top's vias, VSS             0.332        0.561  +0.229
Top, VSS                           1.105        1.060  -0.045
Slice own feed and top, VSS        1.390        1.588  +0.198
Slice at vias and top, VSS         1.437        1.621  +0.184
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
Slice rev-A gates           47 removed, 7 resized                   23 left unloaded in place
Slice pins moved            129                                     137
Top cells                   4 resized                               none
Cells added, removed,       98 added, 47 removed, 7 resized,        0 at both levels, fill included
resized, moved              2 moved in the slice
Nets routed again           9 in the top                            204 in the slice (sign-off count),
                                                                    none in the top
GDS layers that differ      base and metal layers                   M1 to M6, V1 to V5 at both levels
Worst setup, hold (ps)      slice +44.5, +6.1; top +61.4, +4.7      slice +21.9, +7.5; top +40.7, +5.4
Power (mW)                  slice 32.14, top 271.19                 slice 32.41, top 273.30
==========================  ======================================  ======================================

The trial of rev B on rev A's pool, timed in the flow on extracted parasitics, met setup at SS with
+7.7 ps and hold at FF with +3.4 ps. The rev-B slice's placed cells and slack against release 1.1's
rev B are listed below.

Placed standard cells and the worst slack over every mode and corner are listed below. Spare and tie cells are those of the spare pool. Hold cells are the other HB cells and the cells named by hold repair in the final netlist.

======================  ===========  ===========  ======
Figure                  release 1.1  release 1.2  Change
======================  ===========  ===========  ======
Placed cells                  24058        24182    +124
Spare and tie cells               0          390    +390
Hold cells                     1230         1222      -8
Other cells                   22828        22570    -258
Worst setup slack (ps)         44.5         21.9   -22.6
Worst hold slack (ps)           6.1          7.5    +1.4
======================  ===========  ===========  ======


The rev-B top's figures are listed below.

======================  ===========  ===========  ======
Figure                  release 1.1  release 1.2  Change
======================  ===========  ===========  ======
Placed cells                  35879        36762    +883
Spare and tie cells               0            0       0
Hold cells                     8123         8534    +411
Other cells                   27756        28228    +472
Worst setup slack (ps)         61.4         40.7   -20.7
Worst hold slack (ps)           4.7          5.4    +0.7
======================  ===========  ===========  ======


3 Targets and results
=====================

The targets of the specification are listed below with the figures of release 1.2's record runs
and own checks. Timing is the sign-off command's worst slack over both modes with extracted
parasitics and 5% OCV, setup at the slow corner and hold at the fast corner.

==================================  ==========================  ==============================================
Target                              Limit                       Release 1.2
==================================  ==========================  ==============================================
Core clock at SS, 0.63 V, 100 C,    setup and hold slack >= 0   setup +30.0 ps slice, +40.7 ps top (rev B
5% OCV, 30 ps setup and 8 ps hold                               +21.9, +40.7), hold at FF +7.9 ps slice,
uncertainty, 1.0 GHz                                            +5.4 ps top (rev B +7.5, +5.4)
Flat timing across both levels      slack >= 0                  setup +29.9 ps, hold +13.4 ps at SS and
                                                                +3.5 ps at FF (rev B +21.6, +13.4, +3.3)
Rev-B trial on rev A's pool         setup and hold >= 0         +7.7 ps setup at SS, +3.4 ps hold at FF
Store-high broadcast in rev A       timed, slack >= 0           slice +126.6 ps setup, +41.4 ps hold; top
                                                                +222.2 ps, +117.5 ps
SLVT share                          at most 28% of cells        18.29% slice, 1.38% top, 15.59% in all
Starting utilization of the slice   52%                         52.13% in the frozen outline
Outline, pins and pin order         as release 1.0              equal at both levels in both revisions
Channels between slices             at most 12 um               11.90 um
Static IR drop, each rail           0.8% slice, 2.2% top, 3%    slice 0.553% VDD, 0.529% VSS; top 1.008%,
                                    for both levels             1.060%; sums at the top's vias 1.583%,
                                                                1.621%
Store latency without contention    at most 14 cycles           13 cycles
Dispatch, two-rank tokens           one block in 2 cycles       2.000 cycles a block
Placed cells                        about 250,000               230,218 (8 x 24,182 + 36,762), of which 3,120
                                                                spare and tie cells (8 x 390)
SRAM macros                         40                          40, each clocked through its own gate
Spare pool                          about 1 to 1.5% of the      346 spares and 44 tie cells a slice, 1.43%
                                    slice's cells, twice the    and 1.61%; twice the need beside the arbiter
                                    patch's need beside the     for every master but INVx4 (14 for 9)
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
- The pool beside the arbiter holds 14 strong inverters (INVx4) against a need of 9, less than
  twice the need. Twenty moved rev A's placement so far that its global routes missed setup by
  34 ps, and the count was taken back.
- The rev-B trial meets setup by 7.7 ps and hold by 3.4 ps in the flow's own timing. Rev A reserves
  120 ps of setup for it on every end that rev B changes, in the flow only.
- The slice's static IR drop rose from 0.383% to 0.553% on VDD and from 0.285% to 0.529% on VSS,
  within the slice's 0.8%, with the worst VSS point now in the store channel (19.44, 96.66 um)
  where the reserved paths were repaired. The cause was not analysed further. The architecture
  planned to keep release 1.1's drop.
- The top holds 8,534 hold cells, 411 more than release 1.1, 325 of them for the input ends that
  flat timing reads against an earlier reference at FF.
- The pool costs the slice 390 cells, 0.42 uW of leakage at the power corner and 10.0 uW of clock
  power for the eight spare flops on the sign-off workload, read from the power run's instance
  table. The slice's clock network power rose by 0.35 mW against release 1.1, of which the spare
  flops take 0.01 mW.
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
