Release 1.4 sign-off runs
=========================

1 Record runs
-------------

Before the release call, the working build of commit e1083aa (release 1.3's layouts, the top's
abstract with pin access, the slice's models timed on the flow's extraction) ran the whole
sign-off with ``--record`` of ``sumbing_tdq`` and ``sumbing_tdq_1100``, side by side at four jobs.
Both gave SIGNOFF PASS, and ``runs/signoff.csv`` did not change. The same runs of the two rev-B
tops were stopped in their DRC item, for memory, once the release call had started; their rows
stay release 1.3's. The slack items of ``sumbing_tdq`` and ``sumbing_tdq_1100`` were then run
again with the slice's models written on the sign-off's extraction (commit 2ce0f72), and gave the
same worst setup (+118.2 ps and +27.2 ps) and hold (+5.1 ps).

2 Release call
--------------

``make signoff`` ran as one call on a fresh clone of commit 448c080, beside the sign-off lock,
with an empty build folder and HOME unset::

  env -i PATH=$PATH FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE \
    bash -c 'unset HOME; cd release14 && time make signoff'

It started at 01:21 UTC and passed its 25 steps in 169 minutes. The rev-B tops ran without
the release bars, as in release 1.3, for their frozen check's tool fault. The four slice runs ran
side by side, then the four top runs.

=====================  =======  ===========  ==========  =========  ==========  ======
Configuration          Verdict  Period (ns)  Setup (ps)  Hold (ps)  Power (mW)  IR (%)
=====================  =======  ===========  ==========  =========  ==========  ======
tdq_slice                 PASS        1.000       +59.5       +3.9       32.37    0.45
tdq_slice_1100            PASS        0.909       +26.1       +3.9       34.25    0.49
sumbing_tdq               PASS        1.000      +118.2       +5.1      273.08    1.03
sumbing_tdq_1100          PASS        0.909       +27.2       +5.1      289.54    1.11
tdq_slice_revb            PASS        1.000       +59.5       +3.8       32.41    0.45
tdq_slice_revb_1100       PASS        0.909       +26.2       +3.8       34.30    0.49
sumbing_tdq_revb          OPEN        1.000      +118.2       +5.1      273.41    1.03
sumbing_tdq_revb_1100     OPEN        0.909       +27.2       +5.1      289.91    1.11
=====================  =======  ===========  ==========  =========  ==========  ======

The table was written by ``runs/grade_figures.py`` from the call's build. Every figure equals
release 1.3's call 3 but the tops' power, which is 0.04 mW lower in all four: the top's power
reads the slices' pin capacitance from their models, which the sign-off's extraction gives 4.7%
lower in all (1,764 fF against 1,850 fF at TT, ``clk`` 18.05 fF against 18.76 fF). The GDS files
keep release 1.3's sums: slice ``bfd184f5``, top ``9dabb8cd``, rev-B slice ``c2e68679``, rev-B
top ``60cf9fe5``.

Each top run's ``macros`` item passed, which holds the slice's LEF and the pins of its Liberty to
the slice's layout where the top uses it: ``sumbing_tdq``, ``sumbing_tdq_1100``,
``sumbing_tdq_revb`` and ``sumbing_tdq_revb_1100``, each reading its own revision's slice.

3 Read-back
-----------

``make readback`` ran last, on both revisions' packages as ``make handoff`` wrote them. From the
call's output::

  MODEL READBACK PASS: .../handoff/rev_a, tdq_slice, sumbing_tdq at slow, typical, fast   (layout tool, func and shift)
  MODEL READBACK PASS: .../handoff/rev_a, tdq_slice, sumbing_tdq at slow, typical, fast   (OpenSTA, func)
  MODEL READBACK PASS: .../handoff/rev_b, ... (both timers alike)
  MODEL READBACK TEST PASS: .../handoff/rev_a: the slow model as the fast one and an optimistic arc fail
  LEF READBACK PASS: outline: 539.73 x 273.51 um in LEF, DEF and GDS
  LEF READBACK PASS: signal pin shapes: 4211 shapes on layer and position as in the DEF
  LEF READBACK PASS: M5 obstructions: 2057 rectangles and 2055 pin access regions cover the outline, no overlap
  LEF READBACK PASS: supply pins: VDD 11, VSS 10 stripes on M9, use, direction and shapes as in the DEF and the GDS
  LEF READBACK PASS: rev B against rev A: outline, 4213 pins and 4253 obstructions equal
  LEF READBACK TEST PASS: 2 broken abstracts of rev A fail
  PACKAGE TIMING LISTED: rev_a: 62 figures within 1 ps, 2 flat figures within their pending row
  PACKAGE GDS PASS: build/handoff/rev_a/sumbing_tdq.gds: one top cell sumbing_tdq, every placed cell with layout or named as the kit's SRAM, kit layers only
  PACKAGE CHECK PASS: rev_a
  PACKAGE TIMING LISTED: rev_b: 62 figures within 1 ps, 2 flat figures within their pending row
  PACKAGE CHECK PASS: rev_b
  PACKAGE BAD PASS: 4 broken packages fail
  read-back: 7 passed, 0 failed
  make signoff: 25 steps passed in 169 min

The models' worst optimism was +0.6 ps in the slice (setup at SS) and +2.2 ps in the top
(``scan_in[2]``, setup at SS) in the layout tool, and 1.5 ps in OpenSTA; rev B's figures lie
within 0.1 ps of rev A's (``doc/integration.rst``, section 4.9, and the release notes 1.4,
section 3). The moved pin was ``ahb_haddr[0]``, 0.096 um along its edge, and the removed
blockage one of M5's.

Each level's 24 figures of a revision (setup and hold, both grades, both modes, three corners),
timed in OpenSTA from the package alone, equal its sign-off run's within 0.001 ps, in both
revisions. The top timed flat with the slices' netlists and SPEF gives the flat timing check's
figures within 0.4 ps, but func setup at FF, which lies 9.9 ps above the flat check's at both
grades in both revisions (289.0 ps against 279.1 ps at 1.0 GHz, the port path ``desc_ready`` to
``u_token_queue.count_q[2]``): the package's SDC counts the top's budgets from the register that
the top's sign-off chose, and the flat check from the mean over both levels' registers. The row
``package_flat`` on ``signoff/pending`` lists it, and the check admits it only up to 9.9 ps.
The broken packages failed as they must: the flow's slice SPEF (1.35 ps apart), a missing SPEF,
an SDC that sources the sign-off tool's helper, and a GDS with layer 255/0. The package check of a
revision took about six minutes.

4 Not run
---------

The read-back of the models at the 1.0 GHz grade (their arcs do not depend on the period), models
of mode ``shift``, and the checks that release 1.3's record lists as not run.
