Release 1.3 sign-off runs
=========================

1 Release calls
---------------

``make signoff`` ran as one call on a fresh clone, in a folder beside the sign-off lock, with an
empty build folder and HOME unset::

  env -i PATH=$PATH FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE \
    bash -c 'unset HOME; cd release13 && time make signoff'

Each sign-off run applied the release bars (``--release``), under which no item may stand open and
each run's figures must lie within 2% of ``runs/signoff.csv``, but for the two rev-B tops, which
run without them because their frozen check stands on ``signoff/pending`` as a tool fault. The four
slice runs run side by side, then the four top runs.

Call 1, on commit 53a569c, started at 19:49:32 UTC. Its first four steps passed (the bench with
the macro clock checker, the slice from the RTL to GDS, ``REVB TRIAL PASS`` with ``POOL NEED
PASS``, and the rev-B slice with its equivalence proof), and at ``signoff-slices`` the kernel
stopped the ``tdq_slice`` and ``tdq_slice_1100`` runs for want of memory while a CI run and own
checks of the working build shared the machine; the rev-B slice runs were then stopped by hand::

  make[2]: *** [Makefile:281: signoff-slice] Killed
  make signoff: signoff-slices failed after 24 min, later steps not run

Call 2, on commit 359847b, started at 20:16:30 UTC with only an own check of the working build
beside it (a slice feed run). The same four steps passed, and the kernel stopped all four slice
runs, each of which had taken the sign-off's default job count::

  make signoff: signoff-slices failed after 8 min, later steps not run

Commit d826fa0 runs the four side-by-side sign-offs at four jobs each, as the record runs had run.
Call 3, on a fresh clone of commit d826fa0, started at 20:27:40 UTC with nothing else on the
machine until its top sign-offs had ended, when a CI run shared it.

Its steps and results, in the order in which they ran:

======================  =======================================================================
Step                    Result
======================  =======================================================================
tb                      the bench runs pass with the macro clock checker (40 macros, no miss)
route-slice             rev A slice with its SLVT spare pool from the RTL to GDS at 0.909 ns,
                        pool counts equal after every stage
revb-trial              REVB TRIAL PASS at 0.909 ns: setup +10.0 ps at SS, hold +2.3 ps at FF
                        (setup +166.8 ps at FF, hold +14.4 ps at SS), 93 spares; POOL NEED PASS
eco-revb-slice          93 spare gates wired, 163 pins moved, 27 rev-A gates unloaded, no cell
                        added, removed, moved or resized, 198 nets routed again; routed rev-B
                        slice EQUIVALENT to the patched RTL
signoff-slices          SIGNOFF PASS ``tdq_slice``, ``tdq_slice_1100`` (29 passed each),
                        ``tdq_slice_revb``, ``tdq_slice_revb_1100`` (30 passed each)
route-top               rev A top around the slice views at 0.909 ns, hold recovery with the
                        flat margins of input, output and slice-launched ends, GDS with slices
store-high-paths        slice +155.9 ps setup, +37.0 ps hold; top +212.0 ps, +95.3 ps (0.909 ns)
eco-revb-top            no failing path, no cell changed
check-top-frozen        the rev-B top's DEF equals rev A's
gds-layers              both levels: M1 to M6 and V1 to V5 differ, no base layer
eco-revb-bench          rev-B runs pass on the patched RTL with the checker
signoff-tops            SIGNOFF PASS ``sumbing_tdq``, ``sumbing_tdq_1100`` (30 passed each);
                        SIGNOFF OPEN ``sumbing_tdq_revb``, ``sumbing_tdq_revb_1100`` (30 passed
                        each, frozen open, the tool fault on the pending list)
own-checks-1000         9 passed, 0 failed or not run; flat timing setup +116.7 ps, hold +6.8 ps
                        at SS and +5.1 ps at FF; IR sums 1.482% VDD, 1.385% VSS with the slice
                        fed at the top's vias (0.474%, 0.357%)
own-checks-1100         3 passed (IR sums, slice feed, flat timing); flat setup +25.7 ps, hold
                        +6.8 ps at SS and +5.1 ps at FF; IR sums 1.581% VDD, 1.495% VSS, the
                        slice fed at the top's vias 0.515%, 0.385%
own-checks-revb-1000    10 passed (with the ECO size), 0 failed or not run; flat as rev A
own-checks-revb-1100    3 passed; flat setup +25.8 ps, hold +6.8 ps at SS, +5.1 ps at FF; IR
                        sums 1.583% VDD, 1.496% VSS
clock-figures-1000,     both levels, both modes, slow and fast, in both revisions; the 1.1 GHz
-1100, -revb-1000,      figures equal the 1.0 GHz ones, since one layout serves both
-revb-1100
macro-clocks,           5 macro clock pins at SS, TT and FF, all driven by their gates, in both
macro-clocks-revb       revisions
hold-cells              10,284 hold cells in the top (3,762 named by hold repair, the rest HB
                        cells), by interface in ``doc/release_1.3.rst``, section 4.2
handoff                 22 files in each of ``rev_a`` and ``rev_b``, the grade files included;
                        pins, outline and pin order of both levels equal to release 1.0's
======================  =======================================================================

The six runs under the release bars passed their record checks against ``runs/signoff.csv``;
their figures equal the record runs'.

2 Which slice run each top read
-------------------------------

The levels item of each top's report names the slice run that it read (DR-16):

=========================  ==============================================================
Top configuration          Levels item
=========================  ==============================================================
``sumbing_tdq``            build/signoff/tdq_slice/report.json says PASS
``sumbing_tdq_1100``       build/signoff/tdq_slice_1100/report.json says PASS
``sumbing_tdq_revb``       build/signoff/tdq_slice_revb/report.json says PASS
``sumbing_tdq_revb_1100``  build/signoff/tdq_slice_revb_1100/report.json says PASS
=========================  ==============================================================

3 Own checks at both grades
---------------------------

``make signoff`` ended with ``make signoff: 24 steps passed in 114 min`` (real 114 min 38 s).
The own checks whose figures follow the period ran at each grade on that grade's sign-off runs,
with the SDCs read at the grade (``GRADE=1000`` or ``GRADE=1100``); the other own checks ran once,
on the 1.0 GHz runs. The sums of the hand-off GDS files:

========  ===================  ================================================================
Package   File                 SHA-256
========  ===================  ================================================================
rev_a     ``sumbing_tdq.gds``  9dabb8cd5a9fb3e8575a38835c2be9c14d4a1b40259410dce749af2a18c0c1d7
rev_a     ``tdq_slice.gds``    bfd184f584e103681772a2550792c3c421143fc12623ef125bd6c57d550be626
rev_b     ``sumbing_tdq.gds``  60cf9fe562274fbe4f9fe21d5aadf8803e97e48c42b65d3537e294cf3acb70e0
rev_b     ``tdq_slice.gds``    c2e68679019b336c438409298aaa47d1efbe69768318602ef88a1f3bc8ffaf0b
========  ===================  ================================================================

The tables of ``doc/release_1.3.rst`` were written by ``runs/grade_figures.py`` and
``runs/release_figures.py`` from this call's build and release 1.2's (call 4). CI (``.ci/run`` on a
clean clone of commit d826fa0, HOME unset) passed 12 of 12 steps in 11.7 minutes, while this call
ran its own checks.

4 Not run
---------

The gate-level macro clock checker, DRC beyond the sampled windows and LVS with devices, timing
with slow or fast SRAM models, the Murphi models, and a rebuild of releases 1.2, 1.1 and 1.0. The
gap run (``gap_run_1``) is not part of the call.
