Runs
====

1 Runs
------

Each run of the flow that reached a stage is listed below, oldest first. Setup
and hold figures before the clock tree are taken at the slow corner with ideal
clocks and placement parasitics, so they are estimates. Overflow is the global
router's count of gcell edges over capacity after its repair passes, and area
is the die area with the share of it taken by cells and macros.

========================  ===========  ==================  ========  ========  =========  ========  =======  ==========================
Run                       Level        Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Area
========================  ===========  ==================  ========  ========  =========  ========  =======  ==========================
first_synthesis           tdq_slice    synthesis           -343      -89,952   not run    not run   not run  6,053 um2 cells and macros
first_synthesis           sumbing_tdq  synthesis           -627      -81,751   not run    not run   not run  3,842 um2 cells
slice_placement_1         tdq_slice    detailed placement  -4.6      -9.2      +4.3       3         not run  54.05 x 246.24 um, 53.8 %
top_placement_1 before    sumbing_tdq  detailed placement  -220.9    -416.8    -31.5      16,976    not run  540.38 x 273.51 um, 76 %
top_placement_1 after     sumbing_tdq  detailed placement  +43.1     0         -33.6      13        not run  540.38 x 273.51 um, 77 %
slice_placement_2 before  tdq_slice    detailed placement  -9.05     -30.5     +2.7       2         not run  54.05 x 246.24 um, 53.7 %
slice_placement_2 after   tdq_slice    detailed placement  +20.3     0         +13.7      5         not run  54.05 x 246.24 um, 53.8 %
slice_placement_2 top     sumbing_tdq  detailed placement  +88.8     0         -25.9      12        not run  540.38 x 273.51 um, 77 %
own_checks_1              tdq_slice    routing                                                               54.05 x 246.24 um, 54.6 %
own_checks_1              sumbing_tdq  detailed placement                                                    540.38 x 273.51 um, 76.5 %
slice_route_1             tdq_slice    global routing      +28.7     0         +10.5      0         not run  54.05 x 246.24 um, 55 %
slice_route_2 before      tdq_slice    timing repair       +36.0     0         +10.0      not run   not run  54.05 x 246.24 um, 57 %
slice_route_2 after       tdq_slice    timing repair       +33.4     0         +10.0      not run   not run  54.05 x 246.24 um, 55 %
slice_route_3 before      tdq_slice    sign-off            +41.1     0         +9.3       0         0        54.05 x 246.24 um, 55 %
slice_route_3 after       tdq_slice    final               +9.2      0         +9.3       0         0        54.05 x 246.24 um, 55 %
slice_signoff_1 run 1     tdq_slice    sign-off            +19.7     0         +8.9       0         0        54.05 x 246.24 um, 54.8 %
slice_signoff_1 run 2     tdq_slice    sign-off            +12.2     0         +8.5       0         0        54.05 x 246.24 um, 54.8 %
slice_signoff_2           tdq_slice    sign-off, PASS      +12.2     0         +8.5       0         0        54.05 x 246.24 um, 54.8 %
top_route_1 run 1         sumbing_tdq  final               +8.45     0         +9.3       0         0        539.73 x 273.51 um, 77 %
top_route_1 run 2         sumbing_tdq  final               -79.0     -105.8    +10.1      0         0        539.73 x 273.51 um, 77 %
top_route_1 run 3         sumbing_tdq  final               +19.3     0         +7.6       0         0        539.73 x 273.51 um, 77 %
top_route_1 run 4         sumbing_tdq  final               +45.9     0         +8.4       0         0        539.73 x 273.51 um, 77 %
top_route_1 run 5         sumbing_tdq  final               +42.6     0         +8.1       0         0        539.73 x 273.51 um, 77 %
top_signoff run 5         sumbing_tdq  sign-off            +44.9     0         +7.7       0         0        539.73 x 273.51 um, 77 %
top_rst_n_bound           sumbing_tdq  sign-off, slack     +44.9     0         +7.7       0         not run  539.73 x 273.51 um, 77 %
top_ir_1 before           sumbing_tdq  sign-off            +5.7      0         +6.9       0         0        539.73 x 273.51 um, 77 %
top_ir_1 after            sumbing_tdq  sign-off            +45.3     0         +7.7       0         0        539.73 x 273.51 um, 77 %
flat_timing_1             both         sign-off, flat      +10.5     0         +7.7       not run   not run  as top_ir_1 after
signoff_clean_1           tdq_slice    sign-off, PASS      +12.2     0         +8.5       0         0        54.05 x 246.24 um, 54.8 %
signoff_clean_1           sumbing_tdq  sign-off, PASS      +45.3     0         +7.7       0         0        539.73 x 273.51 um, 77 %
eco_rev_b_routed          tdq_slice    rev B, PASS         +12.2     0         +7.9       0         0        54.05 x 246.24 um, 54.8 %
eco_rev_b_routed          sumbing_tdq  rev B, PASS         +26.5     0         +7.7       0         0        539.73 x 273.51 um, 77 %
limits_die_area           tdq_slice    sign-off, PASS      +12.2     0         +8.5       0         0        54.054 x 246.24 um, 54.8 %
limits_die_area           sumbing_tdq  sign-off, PASS      +45.3     0         +7.7       0         0        539.73 x 273.51 um, 77 %
limits_die_area rev B     tdq_slice    rev B, PASS         +12.2     0         +7.9       0         0        54.054 x 246.24 um, 54.8 %
limits_die_area rev B     sumbing_tdq  rev B, FAIL         +26.5     0         +7.7       0         0        539.73 x 273.51 um, 77 %
release_1_0               tdq_slice    sign-off, PASS      +12.2     0         +8.5       0         0        54.054 x 246.24 um, 54.8 %
release_1_0               sumbing_tdq  sign-off, PASS      +45.3     0         +7.7       0         0        539.73 x 273.51 um, 77 %
release_1_0 rev B         tdq_slice    rev B, PASS         +12.2     0         +7.9       0         0        54.054 x 246.24 um, 54.8 %
release_1_0 rev B         sumbing_tdq  rev B, PASS         +26.5     0         +7.7       0         0        539.73 x 273.51 um, 77 %
release_1_0 call 2        tdq_slice    sign-off, PASS      +12.2     0         +8.5       0         0        54.054 x 246.24 um, 54.8 %
release_1_0 call 2        sumbing_tdq  sign-off, PASS      +45.3     0         +7.7       0         0        539.73 x 273.51 um, 77 %
release_1_0 call 2 rev B  tdq_slice    rev B, PASS         +12.2     0         +7.9       0         0        54.054 x 246.24 um, 54.8 %
release_1_0 call 2 rev B  sumbing_tdq  rev B, PASS         +26.5     0         +7.7       0         0        539.73 x 273.51 um, 77 %
release_1_1 record        tdq_slice    sign-off, PASS      +44.8     0         +6.2       0         0        54.054 x 246.24 um, 55.7 %
release_1_1 record        sumbing_tdq  sign-off, PASS      +61.2     0         +4.6       0         0        539.73 x 273.51 um, 77 %
release_1_1 record rev B  tdq_slice    rev B, PASS         +44.5     0         +6.1       0         0        54.054 x 246.24 um, 55.8 %
release_1_1 record rev B  sumbing_tdq  rev B, PASS         +61.4     0         +4.7       0         0        539.73 x 273.51 um, 77 %
release_1_1               tdq_slice    sign-off, PASS      +44.8     0         +6.2       0         0        54.054 x 246.24 um, 55.7 %
release_1_1               sumbing_tdq  sign-off, PASS      +61.2     0         +4.6       0         0        539.73 x 273.51 um, 77 %
release_1_1 rev B         tdq_slice    rev B, PASS         +44.5     0         +6.1       0         0        54.054 x 246.24 um, 55.8 %
release_1_1 rev B         sumbing_tdq  rev B, PASS         +61.4     0         +4.7       0         0        539.73 x 273.51 um, 77 %
revb_pool_2 record        tdq_slice    sign-off, PASS      +37.8     0         +8.4       0         0        54.054 x 246.24 um, 55.8 %
revb_pool_2 record        sumbing_tdq  sign-off, PASS      +109.6    0         +6.1       0         0        539.73 x 273.51 um
revb_pool_2 rec. rev B    tdq_slice    rev B, PASS         +29.2     0         +8.5       0         0        54.054 x 246.24 um, 55.8 %
revb_pool_2 rec. rev B    sumbing_tdq  rev B, OPEN         +109.6    0         +6.1       0         0        539.73 x 273.51 um
release_1_2 call 4        tdq_slice    sign-off, PASS      +37.8     0         +8.4       0         0        54.054 x 246.24 um, 55.8 %
release_1_2 call 4        sumbing_tdq  sign-off, PASS      +109.6    0         +6.1       0         0        539.73 x 273.51 um
release_1_2 c4 rev B      tdq_slice    rev B, PASS         +29.2     0         +8.5       0         0        54.054 x 246.24 um, 55.8 %
release_1_2 c4 rev B      sumbing_tdq  rev B, OPEN         +109.6    0         +6.1       0         0        539.73 x 273.51 um
gap_run_1                 tdq_slice    sign-off items      -53.2     -9,725    +8.4       not run   not run  release 1.2 layout at 0.909 ns
gap_run_1 rev B           tdq_slice    sign-off items      -61.8     -10,310   +8.5       not run   not run  release 1.2 layout at 0.909 ns
gap_run_1                 sumbing_tdq  sign-off items      +18.6     0         +6.1       not run   not run  release 1.2 layout at 0.909 ns
fast_grade_1 try 2        tdq_slice    sign-off items      +31.1     0         +9.9       0         not run  54.054 x 246.24 um
fast_grade_1 try 2 trial  tdq_slice    rev-B trial, FAIL   -87.0     not run   +10.2      0         not run  54.054 x 246.24 um
fast_grade_1 try 3 trial  tdq_slice    rev-B trial, FAIL   -304.1    not run   +2.2       0         not run  54.054 x 246.24 um
fast_grade_1 try 4 trial  tdq_slice    rev-B trial, FAIL   -141.6    not run   +2.2       0         not run  54.054 x 246.24 um
fast_grade_1 try 5 trial  tdq_slice    rev-B trial, PASS   +10.0     0         +2.3       0         not run  54.054 x 246.24 um
fast_grade_1 try 4        sumbing_tdq  sign-off, PASS      +26.4     0         +5.1       0         0        539.73 x 273.51 um
fast_grade_1 try 7        sumbing_tdq  final               +21.3     0         +6.8       0         not run  539.73 x 273.51 um
release_1_3 record        tdq_slice    sign-off, PASS      +59.5     0         +3.9       0         0        54.054 x 246.24 um, 55.6 %
release_1_3 record 1.1    tdq_slice    sign-off, PASS      +26.1     0         +3.9       0         0        54.054 x 246.24 um, 55.6 %
release_1_3 record        sumbing_tdq  sign-off, PASS      +118.2    0         +5.1       0         0        539.73 x 273.51 um
release_1_3 record 1.1    sumbing_tdq  sign-off, PASS      +27.2     0         +5.1       0         0        539.73 x 273.51 um
release_1_3 rec. rev B    tdq_slice    rev B, PASS         +59.5     0         +3.8       0         0        54.054 x 246.24 um, 55.6 %
release_1_3 rec. B 1.1    tdq_slice    rev B, PASS         +26.2     0         +3.8       0         0        54.054 x 246.24 um, 55.6 %
release_1_3 rec. rev B    sumbing_tdq  rev B, OPEN         +118.2    0         +5.1       0         0        539.73 x 273.51 um
release_1_3 rec. B 1.1    sumbing_tdq  rev B, OPEN         +27.2     0         +5.1       0         0        539.73 x 273.51 um
release_1_3 call 3        tdq_slice    sign-off, PASS      +59.5     0         +3.9       0         0        54.054 x 246.24 um, 55.6 %
release_1_3 call 3 1.1    tdq_slice    sign-off, PASS      +26.1     0         +3.9       0         0        54.054 x 246.24 um, 55.6 %
release_1_3 call 3        sumbing_tdq  sign-off, PASS      +118.2    0         +5.1       0         0        539.73 x 273.51 um
release_1_3 call 3 1.1    sumbing_tdq  sign-off, PASS      +27.2     0         +5.1       0         0        539.73 x 273.51 um
release_1_3 c3 rev B      tdq_slice    rev B, PASS         +59.5     0         +3.8       0         0        54.054 x 246.24 um, 55.6 %
release_1_3 c3 B 1.1      tdq_slice    rev B, PASS         +26.2     0         +3.8       0         0        54.054 x 246.24 um, 55.6 %
release_1_3 c3 rev B      sumbing_tdq  rev B, OPEN         +118.2    0         +5.1       0         0        539.73 x 273.51 um
release_1_3 c3 B 1.1      sumbing_tdq  rev B, OPEN         +27.2     0         +5.1       0         0        539.73 x 273.51 um
release_1_4 record        sumbing_tdq  sign-off, PASS      +118.2    0         +5.1       0         0        539.73 x 273.51 um
release_1_4 record 1.1    sumbing_tdq  sign-off, PASS      +27.2     0         +5.1       0         0        539.73 x 273.51 um
release_1_4 call 1        tdq_slice    sign-off, PASS      +59.5     0         +3.9       0         0        54.054 x 246.24 um, 55.6 %
release_1_4 call 1 1.1    tdq_slice    sign-off, PASS      +26.1     0         +3.9       0         0        54.054 x 246.24 um, 55.6 %
release_1_4 call 1        sumbing_tdq  sign-off, PASS      +118.2    0         +5.1       0         0        539.73 x 273.51 um
release_1_4 call 1 1.1    sumbing_tdq  sign-off, PASS      +27.2     0         +5.1       0         0        539.73 x 273.51 um
release_1_4 c1 rev B      tdq_slice    rev B, PASS         +59.5     0         +3.8       0         0        54.054 x 246.24 um, 55.6 %
release_1_4 c1 B 1.1      tdq_slice    rev B, PASS         +26.2     0         +3.8       0         0        54.054 x 246.24 um, 55.6 %
release_1_4 c1 rev B      sumbing_tdq  rev B, OPEN         +118.2    0         +5.1       0         0        539.73 x 273.51 um
release_1_4 c1 B 1.1      sumbing_tdq  rev B, OPEN         +27.2     0         +5.1       0         0        539.73 x 273.51 um
dispatch_rate_1 flow      sumbing_tdq  final               +29.6     0         +7.1       0         0        539.73 x 273.51 um, 77 %
release_1_5 record        tdq_slice    sign-off, PASS      +59.5     0         +3.9       0         0        54.054 x 246.24 um, 55.6 %
release_1_5 record 1.1    tdq_slice    sign-off, PASS      +26.1     0         +3.9       0         0        54.054 x 246.24 um, 55.6 %
release_1_5 record        sumbing_tdq  sign-off, PASS      +118.7    0         +6.0       0         0        539.73 x 273.51 um
release_1_5 record 1.1    sumbing_tdq  sign-off, PASS      +27.7     0         +6.0       0         0        539.73 x 273.51 um
release_1_5 rec. rev B    tdq_slice    rev B, PASS         +59.4     0         +3.9       0         0        54.054 x 246.24 um, 55.6 %
release_1_5 rec. B 1.1    tdq_slice    rev B, PASS         +26.1     0         +3.9       0         0        54.054 x 246.24 um, 55.6 %
release_1_5 rec. rev B    sumbing_tdq  rev B, OPEN         +118.7    0         +6.0       0         0        539.73 x 273.51 um
release_1_5 rec. B 1.1    sumbing_tdq  rev B, OPEN         +27.7     0         +6.0       0         0        539.73 x 273.51 um
========================  ===========  ==================  ========  ========  =========  ========  =======  ==========================

Synthesis slacks come from the synthesis tool's report with ideal wires and no
repair. The top's placements time the slices by models of the placed
slice, so their figures are estimates. The records of the runs are in
``first_synthesis.rst``, ``slice_placement_1.rst``, ``top_placement_1.rst``,
``slice_placement_2.rst`` and ``flow_stops.rst``.

From the clock tree on, setup and hold are taken at both corners with the tree
propagated, hold at the fast corner. Rows of the flow use its own estimates or
extraction, and sign-off rows the sign-off command's figures. The router left
a few gcell edges (2 to 8) over the capacity that its layer adjustments hold
back, all with free tracks, which it counts as no overflow. The routed slice's
records are ``slice_route_1.rst`` to ``slice_route_3.rst`` and
``slice_signoff_1.rst``.

The top's routed rows give the clock groups alone. In every run the bound
from ``rst_n`` to its synchronizer missed by a further 82 to 100 ps, which
the constraints cause (``top_route_1.rst``, section 4).

The top's whole run after the slice had passed counted the slices' current
for the first time and failed its IR drop share, which a denser M8 and M7 grid
fixed (``top_ir_1.rst``). Flat timing of both routed levels together is in
``flat_timing_1.rst``. ``make signoff`` on a
clean checkout is recorded in ``signoff_clean_1.rst``. The rev-B ECO on the
routed slice and top is recorded in ``eco_rev_b_routed.rst``.

The limits_die_area rows are the whole runs of the working build with the
locked die-area ceilings. The rev-B top's run failed only its ``levels`` and
``record`` checks, because the rev-B slice GDS was streamed again without
date stamps after the slice's run (README). The slice's drop at the top's
vias is in ``slice_feed_1.rst``, and the clock figures and the top's hold
cells in ``clock_figures_1.rst``.

The release_1_0 rows are the single ``make signoff`` call on a clean checkout
of commit 43a5d36 under the release bars, which passed all four configurations
and every own check of both revisions (``release_1_0.rst``). The call 2 rows
repeat it on commit ace5e17, after the testbench change for the surviving
mutants, and are the release run of release 1.0. Its figures equal
those of the limits_die_area rows, and its rev-B top run, made in order after
the rev-B slice's, passed the checks that the working build's run had failed.

The release_1_1 record rows are the whole runs with ``--record`` of the four
configurations on the working build of the release 1.1 layout, which wrote
``runs/signoff.csv`` before the release call. The release_1_1 rows are the
single ``make signoff`` call on a clean checkout of commit f99f947 under the
release bars, the release run of release 1.1 (``release_1_1.rst``). Its
figures equal the record rows.

The revb_pool_1 runs (``revb_pool_1.rst``) are the first rev-A slices with
the spare pool and the trials of the metal-only rev B on them, on the working
build. Their last trial misses setup at SS by 8.1 ps. No sign-off run of a
whole configuration was made on them.

The release_1_2 record rows are the whole runs with ``--record`` of the four
configurations on the working build of the release 1.2 layout (commit
f826c0d), which wrote ``runs/signoff.csv``. The rev-B top's run ended
SIGNOFF OPEN on its frozen check, a tool fault on the pending list. The
release calls of release 1.2 are recorded in ``release_1_2.rst``.

The revb_pool_2 runs (``revb_pool_2.rst``) are release 1.2's second layout
on the working build: the pool with twice the patch's need of every master
beside the arbiter, the patcher's choice of the earliest rev-A net, the top
rebuilt with flat hold margins for the ends that a slice launches, and the
whole runs with ``--record`` of the four configurations, which wrote
``runs/signoff.csv``. The release calls on it are calls 3 and 4 in ``release_1_2.rst``.

The gap_run_1 rows (``gap_run_1.rst``) time release 1.2's layouts unchanged at 1.1 GHz with the
sign-off's parasitics and slack items; the rev-B row is release 1.2's rev-B slice, the trial of
rev B on rev A's layout. The fast_grade_1 rows (``fast_grade_1.rst``) are the runs that closed
the layout at 0.909 ns: sign-off items of the slice, the rev-B trials (``make revb-trial``, its
figures the flow's own on extracted parasitics) and the top, whose try-4 sign-off passed but whose
flat timing did not. The release_1_3 record rows are the whole runs with ``--record`` of the eight
configurations on that layout, which wrote ``runs/signoff.csv``; the rows marked 1.1 are the
``_1100`` configurations at 0.909 ns. The release calls of release 1.3 are recorded in
``release_1_3.rst``. The release_1_4 rows are the record runs of the two rev-A tops with the top's
abstract of release 1.4 and the release call, on release 1.3's layouts (``release_1_4.rst``); the
model read-back that led to it is ``model_readback_1.rst``, which changed no layout. The
dispatch_rate_1 row is the top's flow on the RTL that mends the dispatch rate of short tokens, at
the flow's period of 0.909 ns (``dispatch_rate_1.rst``), and the release_1_5 rows are the record
runs of all eight configurations on that top and the new rev B (``release_1_5.rst``), whose hold
rule is recorded in ``revb_hold_1.rst``.
