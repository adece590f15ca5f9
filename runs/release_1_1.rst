Release 1.1 sign-off runs
=========================

1 Release call
--------------

``make signoff`` ran as one call on a fresh clone of commit f99f947, with an empty build
folder and HOME unset::

  env -i PATH=$PATH FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE \
    bash -c 'unset HOME; cd release && time make signoff'

It started at 01:36:32 UTC and ended with ``make signoff: 18 steps passed in 88 min`` (real 88 min). A CI run of the same commit shared the machine for its first 16 minutes. Each sign-off run applied the release bars (``--release``), under which no item may
stand open and each run's figures must lie within 2% of ``runs/signoff.csv``. ``signoff/pending``
lists no item.

The steps and their results are listed below in the order in which they ran. The call stops at
the first step that fails.

======================  =======================================================================
Step                    Result
======================  =======================================================================
tb                      ten bench runs pass with the macro clock checker, no miss and no extra
                        edge on the 40 macros
route-slice             rev A slice from the RTL to GDS, 20,017 cells after synthesis
signoff-slice           SIGNOFF PASS tdq_slice, 29 passed
route-top               rev A top around the slice views, hold recovery, GDS with the slices
                        merged
signoff-top             SIGNOFF PASS sumbing_tdq, 30 passed
eco-revb-slice          95 gates, 1 flop and 1 port buffer added, 47 gates removed, 2 rev A cells
                        moved; routed rev B slice EQUIVALENT to the patched RTL
eco-revb-top            4 cells added or resized, 9 nets routed again, no rev A cell moved
eco-revb-bench          rev-B runs pass on the patched RTL with the checker, ``revb`` with a
                        longest write wait of 100 cycles
signoff-revb-slice      SIGNOFF PASS tdq_slice_revb, 30 passed
signoff-revb-top        SIGNOFF PASS sumbing_tdq_revb, 31 passed
own-checks              9 passed, 0 failed or not run
own-checks-revb         10 passed, 0 failed or not run
clock-figures           both levels, both modes, slow and fast
clock-figures-revb      both levels, both modes, slow and fast
macro-clocks            5 macro clock pins at SS, TT and FF, all driven by their gates
macro-clocks-revb       the same on the rev-B slice
hold-cells              8,123 hold cells in the top, 4,121 of them inserted by hold repair
handoff                 20 files in each of ``rev_a`` and ``rev_b``, pins, outline and pin order
                        of both levels equal to release 1.0's, rev B's equal to rev A's
======================  =======================================================================

The sums of the hand-off GDS files are listed below. The LEF views equal release 1.0's byte for
byte.

========  ===================  ================================================================
Package   File                 SHA-256
========  ===================  ================================================================
rev_a     ``sumbing_tdq.gds``  d6dc9b5695b6035523f8037e74d421794352bd6c4497b7017b4df9802ac79658
rev_a     ``tdq_slice.gds``    4a50d45227c489cdbb59f0f2f901bac54e5203edd1e8a9f26da43ceff2a135b7
rev_b     ``sumbing_tdq.gds``  3c9f93e8872824dedba83f5713eabd6bd59de0b092a062fe0760aae056d93bd3
rev_b     ``tdq_slice.gds``    eb963da2afde9cdb1a47d6baa66a5cb50b2578a8fcd24fa18c9ca8c929cc3083
========  ===================  ================================================================

2 Sign-off reports
------------------

The verdicts and main figures of the four configurations are listed below. Setup is the worst
slack at the slow corner and hold at the fast corner, over both modes. IR drop is the worse rail
with the sign-off command's own supply points. Timing and power through the SRAMs rest on their
typical model and are estimates.

================  =======  ======  =====  =====  ========  ======  ======  =========  ===========
Configuration     Verdict  Checks  Setup  Hold   Power     IR      Cells   Mutants    Lines,
                                   (ps)   (ps)   (mW)      drop                       branches
================  =======  ======  =====  =====  ========  ======  ======  =========  ===========
tdq_slice         PASS     29      +44.8  +6.2   32.11     0.38%   24,007  30/30,     97.7%,
                                                                           19/20      95.6%
sumbing_tdq       PASS     30      +61.2  +4.6   270.94    1.10%   35,879  27/30,     99.0%,
                                                                           19/20      98.0%
tdq_slice_revb    PASS     30      +44.5  +6.1   32.14     0.38%   24,058  30/30,     100.0%,
                                                                           20/20      100.0%
sumbing_tdq_revb  PASS     31      +61.4  +4.7   271.19    1.11%   35,879  27/30,     100.0%,
                                                                           19/20      100.0%
================  =======  ======  =====  =====  ========  ======  ======  =========  ===========

Every figure in these reports equals the record run of the same configuration (section 6) to the
digits that ``runs/signoff.csv`` keeps, and the four record checks passed.

The top's power counts each slice with the power of its own run. Every configuration had no DRC
marker in the judged rules, no router marker, and clean LVS to the cells' pins. The five mutants
that survive the draws are the mutations of release 1.0 (slice 116, numbered 114 there, and top
12, 15, 17 and 93), whose reasons run ``release_1_0``, section 8, gives.

3 Own checks
------------

Both revisions passed every own check. The figures are listed below, rev A first where they
differ.

==========================  ======================================================================
Check                       Result
==========================  ======================================================================
Scan shift, slice           4 chains, 256 bits each, 0 wrong
Scan shift, top             5 chains through all slices and the top, 256 bits each, 0 wrong
Control outputs             no control output unknown after reset, and none unlike the reference
                            from two random start states
Utilization, slice          52.13% at the start, 55.17% (rev B 55.21%) routed
SLVT share                  slice 17.71% (17.72%), top 3.85% (3.86%), whole design 15.53%
Placed cells                227,935, -8.8% from the planned 250,000
Channels                    7 of 11.90 um
Pin order                   604 slice pins, 4,211 top pins, as frozen
IR split                    VDD 0.383% + 1.000% = 1.383%, VSS 0.285% + 1.105% = 1.390%
Slice at the top's vias     VDD 0.406%, VSS 0.332% (share 0.8%), sums 1.406% and 1.437%
Flat timing                 setup +40.1 ps (slow), hold +1.9 ps (slow) and +2.8 ps (fast), both
                            modes; rev B hold +2.7 ps
ECO size, slice             105 of 24,007 cells added, resized or moved, 0.437%; ``store_high``
                            on leaf ``clknet_leaf_38_clk`` (16 rev A registers) between
                            ``fill_bank[1]`` and an egress FIFO 1 flop in its scan chain
ECO size, top               4 cells resized
SRAM clock pins             all 5 macros driven by their gates in both revisions, slew 40, 25
                            and 18 ps at SS, TT and FF, within 7.4 ps of the flops' mean
==========================  ======================================================================

4 Power and hold cells before and after
---------------------------------------

The tables below were written by ``runs/release_figures.py`` from the release run of release 1.0
(second call, commit ace5e17) and the release run above.

Generated by runs/release_figures.py from the builds of the release runs of release 1.0 (commit ace5e17) and release 1.1 (commit f99f947). Each change is the later figure less the earlier. Power and IR drop rest on the SRAMs' Liberty and the macro power of the limits, so they are estimates.

4.1 Slice
~~~~~~~~~

The slice's power in mW on the sign-off workload is listed below. Internal, switching and leakage power are those of the instances, macros included, from Liberty. The macros' total adds the 3.0 mW per 256x64 bank and 0.4 mW per 64x21 scale store that the limits state for IR analysis.

===================  ===========  ===========  ======
Power (mW)           release 1.0  release 1.1  Change
===================  ===========  ===========  ======
Workload (ns)               2555         2555       0
Total                     37.708       32.107  -5.600
Macros                    26.692       20.710  -5.982
Clock network              1.343        1.551  +0.208
Sequential                 4.155        4.128  -0.027
Combinational              5.517        5.718  +0.201
Internal                  19.400       13.790  -5.610
Switching                  5.203        5.202  -0.001
Leakage                    0.705        0.715  +0.010
Macros from Liberty       14.292        8.310  -5.982
Macros added              12.400       12.400   0.000
===================  ===========  ===========  ======

Each SRAM's access duty (static probability of ce_in) and the share of cycles in which its clock pin toggles are listed below, from the workload's activity.

======  ================  ================  ======  ===================  ===================  =======
Macro   Duty release 1.0  Duty release 1.1  Change  Clocked release 1.0  Clocked release 1.1   Change
======  ================  ================  ======  ===================  ===================  =======
bank 0            0.6575            0.6575  0.0000               1.0000               0.6575  -0.3425
bank 1            0.6575            0.6575  0.0000               1.0000               0.6575  -0.3425
bank 2            0.6575            0.6575  0.0000               1.0000               0.6575  -0.3425
bank 3            0.6575            0.6575  0.0000               1.0000               0.6575  -0.3425
scale             0.1644            0.1644  0.0000               1.0000               0.1644  -0.8356
======  ================  ================  ======  ===================  ===================  =======

Each SRAM's internal power in mW is listed below, from the power run's instance table, with the part drawn at its clock pin (the Liberty energy of the clock pin times its toggle rate).

======  ====================  ====================  =======  =====================  =====================  =======
Macro   Internal release 1.0  Internal release 1.1   Change  Clock pin release 1.0  Clock pin release 1.1   Change
======  ====================  ====================  =======  =====================  =====================  =======
bank 0                2.7017                1.7805  -0.9212                 2.6900                 1.7688  -0.9212
bank 1                2.7017                1.7805  -0.9212                 2.6900                 1.7688  -0.9212
bank 2                2.7017                1.7805  -0.9212                 2.6900                 1.7688  -0.9212
bank 3                2.7017                1.7805  -0.9212                 2.6900                 1.7688  -0.9212
scale                 2.6943                0.4465  -2.2478                 2.6900                 0.4422  -2.2478
======  ====================  ====================  =======  =====================  =====================  =======

Placed standard cells and the worst slack over every mode and corner are listed below. Hold cells are the HB cells and the cells named by hold repair in the final netlist.

======================  ===========  ===========  ======
Figure                  release 1.0  release 1.1  Change
======================  ===========  ===========  ======
Placed cells                  22904        24007   +1103
Hold cells                      722         1231    +509
Other cells                   22182        22776    +594
Worst setup slack (ps)         12.2         44.8   +32.6
Worst hold slack (ps)           8.5          6.2    -2.3
======================  ===========  ===========  ======

4.2 Top
~~~~~~~

The top's power in mW is listed below. Internal, switching and leakage power are those of the top's own cells. Every slice counts as a macro at the power of its own sign-off run, which appears as macros added.

===================  ===========  ===========  =======
Power (mW)           release 1.0  release 1.1   Change
===================  ===========  ===========  =======
Workload (ns)               2555         2555        0
Total                    315.451      270.943  -44.507
Macros                   301.660      256.859  -44.802
Clock network              2.840        3.254   +0.415
Sequential                 6.653        6.684   +0.031
Combinational              4.297        4.146   -0.151
Internal                   8.229        8.511   +0.282
Switching                  5.520        5.521   +0.001
Leakage                    0.041        0.053   +0.012
Macros from Liberty        0.000        0.000    0.000
Macros added             301.660      256.859  -44.802
===================  ===========  ===========  =======

The top holds no SRAM of its own. Its macros are the slices, listed below with the power that the top counts for each.

=================================  ===========  ===========  ======
Figure                             release 1.0  release 1.1  Change
=================================  ===========  ===========  ======
Slices                                       8            8       0
Power per slice in the top (mW)         37.708       32.107  -5.600
Power of the slice's own run (mW)       37.708       32.107  -5.600
=================================  ===========  ===========  ======

Placed standard cells and the worst slack over every mode and corner are listed below. Hold cells are the HB cells and the cells named by hold repair in the final netlist.

======================  ===========  ===========  ======
Figure                  release 1.0  release 1.1  Change
======================  ===========  ===========  ======
Placed cells                  40160        35879   -4281
Hold cells                    12105         8123   -3982
Other cells                   28055        27756    -299
Worst setup slack (ps)         45.3         61.2   +15.9
Worst hold slack (ps)           7.7          4.6    -3.1
======================  ===========  ===========  ======

The top's hold cells by the interface whose paths they delay are listed below, from the hold cell check. An interface that a build's table leaves out holds none of its hold cells.

===================  ===========  ===========  ======
Interface            release 1.0  release 1.1  Change
===================  ===========  ===========  ======
AHB-Lite inputs               29           39     +10
AHB-Lite outputs              21           19      -2
combine inputs              1549         1404    -145
combine outputs             1686         1027    -659
descriptors inputs            14            3     -11
descriptors outputs            4           28     +24
dispatch inputs             3121         2954    -167
dispatch outputs               1            1       0
egress inputs                 88           88       0
egress outputs              2099         1072   -1027
routing inputs               576          451    -125
scan enable inputs             6            1      -5
scan inputs                    4            2      -2
scan outputs                   1            3      +2
scan shift, clk              478          166    -312
scan shift, hclk             513          209    -304
several interfaces            42          291    +249
slice to top                1341           78   -1263
top registers, clk           420          257    -163
top registers, hclk           95           18     -77
top to slice                  17           12      -5
total                      12105         8123   -3982
===================  ===========  ===========  ======

The hold buffers that each stage of the top's flow inserted or removed are listed below, from the stage logs. A flow whose final stage reads the detailed route has no hold recovery. The hold recovery log counts HB cells alone, so a hold buffer that setup repair later resized to another buffer is missing there but counted above.

=============================  ===========  ===========  ======
Stage                          release 1.0  release 1.1  Change
=============================  ===========  ===========  ======
Inserted at timing repair             3977         5631   +1654
Inserted at global route              4111          278   -3833
HB cells before hold recovery     no stage         9880       -
Removed at hold recovery          no stage         1949       -
Added at hold recovery            no stage          161       -
HB cells after hold recovery      no stage         8094       -
=============================  ===========  ===========  ======

4.3 IR drop
~~~~~~~~~~~

Static IR drop in percent of the supply is listed below for each rail. The slice is given at its own sign-off feed and fed only at the top's vias. The sums add a slice's drop to the top's, as the levels' drops add.

===========================  ===========  ===========  ======
IR drop (%)                  release 1.0  release 1.1  Change
===========================  ===========  ===========  ======
Slice, own feed, VDD               0.416        0.383  -0.033
Slice, top's vias, VDD             0.552        0.406  -0.146
Top, VDD                           1.174        1.000  -0.174
Slice own feed and top, VDD        1.590        1.383  -0.207
Slice at vias and top, VDD         1.726        1.406  -0.320
Slice, own feed, VSS               0.491        0.285  -0.206
Slice, top's vias, VSS             0.596        0.332  -0.264
Top, VSS                           1.157        1.105  -0.052
Slice own feed and top, VSS        1.648        1.390  -0.258
Slice at vias and top, VSS         1.754        1.437  -0.317
===========================  ===========  ===========  ======

The slice's power fell by 5.60 mW (14.9%), close to the 6 mW that the macros' clock power on idle
cycles let expect. The rest of the clock-pin energy remains where the macros are enabled, and the
gates themselves and the slightly larger netlist (288 more cells after synthesis) add a little.

5 Hold repair by stage
----------------------

The hold cells of the top after each repair step of the release run are listed in Specification,
section 14.6.3. Release 1.0's flow repaired hold after the clock tree (3,972 cells) and again on
the global routes (4,108). Release 1.1's repaired it after the clock tree (5,631 cells, more than
release 1.0 because the new slice views give other latencies), then on the routed top removed
1,949 inserted cells, added 161 in the last repair on extracted parasitics and two for the input
ends of flat timing. The stage's own lines in the release run were::

  hold recovery: 1949 removed, 0 kept for the setup of a shared driver, 0 refused
  hold recovery: 1883 nets routed again after recovery
  hold recovery: 161 cells added by hold repair
  hold recovery: 321 nets routed again after repair
  hold recovery: 2 cells on input ends short at SS, 0 ends left short
  hold recovery: 4 nets routed again after flat
  hold recovery: after routing, 0 input ends short of 22 ps at SS
  hold recovery final: slow setup    58.6 ps, hold    10.1 ps
  hold recovery final: fast setup   254.4 ps, hold     7.1 ps
  hold recovery: removed 1949, repaired 161, hold cells before 9880 after 8094, inserted before 5880 after 4092

6 Run record
------------

A release run may not write ``runs/signoff.csv``. The figures were written before the release call
by a whole run with ``--record`` of each configuration on a build of the same layout, the slices'
in the default output folders that the tops' levels checks read. A ``git checkout`` of the file
then undid the slices' rows by mistake, and they were written again from those two runs'
``report.json`` at the six significant digits that the file keeps. The release run's record checks
compared every figure with these rows and passed.

7 Not run
---------

The DRC deck ran on 36 of 150 windows of the slice and 303 of 1,512 of the top, as drawn by the
sign-off command. LVS traced metal and vias to the cells' pins, and no device was extracted. No run
reads the top's LEF or Liberty back, the Murphi models (``make model``) are not part of the call,
and the macro clock checker binds to the RTL wrappers, not to a gate-level netlist.
