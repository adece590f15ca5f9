Release 1.2 sign-off runs
=========================

1 Release calls
---------------

``make signoff`` ran as one call on a fresh clone with an empty build folder and HOME unset::

  env -i PATH=$PATH FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE \
    bash -c 'unset HOME; cd release && time make signoff'

Each sign-off run applied the release bars (``--release``), under which no item may stand open and
each run's figures must lie within 2% of ``runs/signoff.csv``, but for the rev-B top, which runs
without them because its frozen check stands on ``signoff/pending`` as a tool fault.

Call 1, on commit f826c0d, started at 08:30:41 UTC and stopped after 28 minutes at its eighth step::

  equivalence tdq_slice rev B, routed netlist against the patched RTL
  cp: cannot stat 'build/eco/rev_b/synth/stages': No such file or directory
  make signoff: eco-revb-slice failed after 28 min, later steps not run

The rev-B patch now comes from the synthesis onto the spare pool, so in a clean build folder no step
built the rev-B synthesis on the whole library, whose stages the rev-B slice's equivalence proof
takes as hints and which the rev-B sign-off reads. The working build still held it from earlier
runs. Its first seven steps had passed:

======================  =======================================================================
Step                    Result
======================  =======================================================================
tb                      ten bench runs pass with the macro clock checker
route-slice             rev A slice with its spare pool from the RTL to GDS
revb-trial              REVB TRIAL PASS: setup +7.7 ps at SS, hold +3.4 ps at FF, 82 spares wired
signoff-slice           SIGNOFF PASS tdq_slice, 29 passed
route-top               rev A top around the slice views, hold recovery, GDS with the slices
store-high-paths        slice +126.6 ps setup and +41.4 ps hold, top +222.2 ps and +117.5 ps
signoff-top             SIGNOFF PASS sumbing_tdq, 30 passed
eco-revb-slice          stopped at the equivalence proof, as above
======================  =======================================================================

Commit 7d2a63b makes the proof and the rev-B sign-off depend on that synthesis.

Call 2, on a fresh clone of commit 7d2a63b, started at 09:15:36 UTC and ended with
``make signoff: 22 steps passed in 83 min`` (real 83 min). A scratch build of the rev-B steps and
two CI runs shared the machine for part of it. Its steps and results are listed below in the order
in which they ran.

======================  =======================================================================
Step                    Result
======================  =======================================================================
tb                      ten bench runs pass with the macro clock checker
route-slice             rev A slice with its spare pool from the RTL to GDS, pool counts equal
                        after every stage
revb-trial              REVB TRIAL PASS: setup +7.7 ps at SS, hold +3.4 ps at FF, 82 spares
signoff-slice           SIGNOFF PASS tdq_slice, 29 passed
route-top               rev A top around the slice views, hold recovery, GDS with the slices
store-high-paths        slice +126.6 ps setup, +41.4 ps hold; top +222.2 ps, +117.5 ps
signoff-top             SIGNOFF PASS sumbing_tdq, 30 passed
eco-revb-slice          82 spares wired, 137 pins moved, no cell changed; routed rev-B slice
                        EQUIVALENT to the patched RTL
eco-revb-top            no failing path, no cell changed
check-top-frozen        the rev-B top's DEF equals rev A's, 317,446 statements
gds-layers              both levels: M1 to M6 and V1 to V5 differ, no base layer
eco-revb-bench          rev-B runs pass on the patched RTL with the checker
signoff-revb-slice      SIGNOFF PASS tdq_slice_revb, 30 passed
signoff-revb-top        SIGNOFF OPEN sumbing_tdq_revb, 30 passed, frozen open (tool fault)
own-checks              9 passed, 0 failed or not run
own-checks-revb         10 passed, 0 failed or not run
clock-figures           both levels, both modes, slow and fast
clock-figures-revb      both levels, both modes, slow and fast
macro-clocks            5 macro clock pins at SS, TT and FF, all driven by their gates
macro-clocks-revb       the same on the rev-B slice
hold-cells              8,534 hold cells in the top
handoff                 20 files in each of ``rev_a`` and ``rev_b``, pins, outline and pin order
                        of both levels equal to release 1.0's
======================  =======================================================================

The three runs under the release bars passed their record checks against ``runs/signoff.csv``. The
rev-B top ran without them, for the tool fault on the pending list. The tables of
``doc/release_1.2.rst``, written by ``runs/release_figures.py`` from the working build, came out the
same from this call's build.

The sums of the hand-off GDS files are listed below. The rev-A slice's GDS equals the working
build's byte for byte.

========  ===================  ================================================================
Package   File                 SHA-256
========  ===================  ================================================================
rev_a     ``sumbing_tdq.gds``  eebe1ecbcbce2980c6af7aaa0b3344d10893d87496a4181add0e82d93516e39f
rev_a     ``tdq_slice.gds``    4788d25b9be37925a26d4bb0c2a1321ff078bc7278f05d38e3795b4b6935c625
rev_b     ``sumbing_tdq.gds``  fb6d4980c44724d3694a174d021a4681e8011524cc77dc033f93abb6ca0d5912
rev_b     ``tdq_slice.gds``    7fa0ee3a478347a2e69bee1ba77d2d1c3cec1905b970d5f3fc230010421a87f0
========  ===================  ================================================================

Calls 3 and 4 are on release 1.2's second layout (``revb_pool_2``), commit e74eb3d, after the
record runs of that layout had renewed ``runs/signoff.csv``. Call 3 ran in a clone in a folder
with no lock beside it, so the slice's sign-off passed with its lock check taken as not
applicable (28 passed). It was stopped by hand 16 minutes in, during the top's sign-off, and
started again as call 4 in a clone beside the lock, at 14:09:33 UTC, which ended with
``make signoff: 22 steps passed in 82 min`` (real 82 min). Its steps and results:

======================  =======================================================================
Step                    Result
======================  =======================================================================
tb                      ten bench runs pass with the macro clock checker (40 macros, no miss)
route-slice             rev A slice with its spare pool from the RTL to GDS, pool counts equal
                        after every stage
revb-trial              REVB TRIAL PASS: setup +9.4 ps at SS, hold +8.2 ps at FF, 82 spares;
                        POOL NEED PASS: every master the patch uses has twice its need beside
                        the arbiter (INVx4 20 for 9)
signoff-slice           SIGNOFF PASS tdq_slice, 29 passed
route-top               rev A top around the slice views, hold recovery with the flat margins,
                        GDS with the slices
store-high-paths        slice +121.3 ps setup, +54.3 ps hold; top +268.4 ps, +126.7 ps
signoff-top             SIGNOFF PASS sumbing_tdq, 30 passed
eco-revb-slice          82 spares wired, 137 pins moved, 24 rev-A gates unloaded, no cell changed,
                        188 nets routed again; routed rev-B slice EQUIVALENT to the patched RTL
eco-revb-top            no failing path, no cell changed
check-top-frozen        the rev-B top's DEF equals rev A's, 317,693 statements
gds-layers              both levels: M1 to M6 and V1 to V5 differ, no base layer
eco-revb-bench          rev-B runs pass on the patched RTL with the checker
signoff-revb-slice      SIGNOFF PASS tdq_slice_revb, 30 passed (frozen: 0 cells added, removed,
                        resized or moved, 204 nets routed again)
signoff-revb-top        SIGNOFF OPEN sumbing_tdq_revb, 30 passed, frozen open (tool fault)
own-checks              9 passed, 0 failed or not run; flat timing hold +11.4 ps at SS, +4.6 ps
                        at FF
own-checks-revb         10 passed, 0 failed or not run; flat timing hold +11.4 ps, +5.2 ps
clock-figures           both levels, both modes, slow and fast
clock-figures-revb      both levels, both modes, slow and fast
macro-clocks            5 macro clock pins at SS, TT and FF, all driven by their gates
macro-clocks-revb       the same on the rev-B slice
hold-cells              8,021 hold cells in the top (3,747 named by hold repair, 4,274 other HB)
handoff                 20 files in each of ``rev_a`` and ``rev_b``, pins, outline and pin order
                        of both levels equal to release 1.0's
======================  =======================================================================

The three runs under the release bars passed their record checks against ``runs/signoff.csv``;
their figures equal the record runs'. The tables of ``doc/release_1.2.rst`` were written by
``runs/release_figures.py`` from this call's build and release 1.1's. The sums of its hand-off
GDS files:

========  ===================  ================================================================
Package   File                 SHA-256
========  ===================  ================================================================
rev_a     ``sumbing_tdq.gds``  4084df91ae727eb3d75ec99fd3329b4fb498efcd0f96e2944565345e9818645f
rev_a     ``tdq_slice.gds``    be4fc030cfc4e96e96b5ec71416afcb5b8fcfc0ed2c9ec17fc4028e1ac2e5883
rev_b     ``sumbing_tdq.gds``  404d6ac8d08dff746128e996f0bfc44f4b9727ff91d631bf48efd469109d7de4
rev_b     ``tdq_slice.gds``    cc58bb422dfc4b7556817cf9aa3b2609cd26d6841fb6803bf748ebef59573fda
========  ===================  ================================================================

2 Not run
---------

The gate-level macro clock checker, DRC beyond the sampled windows and LVS with devices, timing
with slow or fast SRAM models, the Murphi models, and a rebuild of release 1.1, in every call.
