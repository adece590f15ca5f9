Release 1.5 sign-off runs
=========================

1 Build
-------

The build folder was begun empty and filled by make from the project's
files, which from commit 027e8aa on equal that commit's for every input of a layout, sign-off or
own check. The rev-A slice was laid out again from its RTL: its netlist and GDS equal release
1.4's (slice ``bfd184f5``), since the changed package file sets nothing that the slice uses. The
top was laid out on the new RTL in the flow's 2 minutes, and the rev-B slice was patched again
with the new hold rule. Each run below is one make target or ``signoff run`` in that build; none
was repeated.

2 Layout
--------

The top's flow on the new RTL, at the flow's period of 0.909 ns:

.. code-block:: text

   8_global_route   worst slack max 10.24     (routing gate -10 ps: passed)
   10_final         worst slack max 29.57     worst slack min 7.07

``make check-floorplan-top`` on the placed top (the step that ``make signoff`` now runs after
``route-top``):

.. code-block:: text

   PASS  utilization 76.0 % of the die (cells 5688 um2, macros 106482 um2, die 147622 um2), which follows from the slices
   PASS  macros: 8 slices in one row, R0, over a strip of 25.0 um, channels up to 12.0 um
   PASS  keep-outs: no cell inside the macro halos of 6.0 x 1.08 um
   PASS  bands: south strip 46 % full
   PASS  pins: 4211 signal pins on south {M5 M7} west {M4 M6}, supply pins on M9
   PASS  pin density: at most 58 % of one pin every second track in any 10 um (south edge on M7 near 148.0 um)
   PASS  routing layers: no signal wire above M7
   FLOORPLAN CHECK PASS

The rev-B trial (``make revb-trial``) and the pool count:

.. code-block:: text

   eco after at slow: setup 15.243576049804688 ps, hold 14.3734130859375 ps
   eco after at fast: setup 166.7210693359375 ps, hold 2.242706298828125 ps
   REVB TRIAL PASS
   patch cells 90, spares beside 317, elsewhere 71
   POOL NEED PASS

3 Sign-off
----------

Each configuration ran its whole sign-off once with ``--record``, which wrote its figures to
``runs/signoff.csv``: the rev-A slices side by side at four jobs, then the rev-A tops beside the
rev-B slices, then the rev-B tops. The rev-B tops ran without the release bars for their frozen
check's tool fault, which version 1.6d of the sign-off still shows.

=====================  =======  ===========  ==========  =========  ==========  ======
Configuration          Verdict  Period (ns)  Setup (ps)  Hold (ps)  Power (mW)  IR (%)
=====================  =======  ===========  ==========  =========  ==========  ======
tdq_slice                 PASS        1.000       +59.5       +3.9       29.99    0.47
tdq_slice_1100            PASS        0.909       +26.1       +3.9       31.65    0.51
sumbing_tdq               PASS        1.000      +118.7       +6.0      254.76    1.15
sumbing_tdq_1100          PASS        0.909       +27.7       +6.0      269.50    1.24
tdq_slice_revb            PASS        1.000       +59.4       +3.9       30.03    0.47
tdq_slice_revb_1100       PASS        0.909       +26.1       +3.9       31.69    0.51
sumbing_tdq_revb          OPEN        1.000      +118.7       +6.0      255.04    1.15
sumbing_tdq_revb_1100     OPEN        0.909       +27.7       +6.0      269.81    1.24
=====================  =======  ===========  ==========  =========  ==========  ======

The table was written by ``runs/grade_figures.py`` from the build. Against release 1.4 the rev-A
slice's figures are the same but power, which follows the longer workload run (6,590 ns at
1.0 GHz, 2,555 ns before, with streams of short tokens and no combine traffic after its first
part). The top's setup and hold slacks are within 0.9 ps of release 1.4's; its power is 18 to 20
mW lower on the new workload, and its IR drop 0.12 to 0.13 points higher. The rev-B slice meets
hold by 3.9 ps (3.8 ps in release 1.4).

The levels by cell kind, from the routed netlists:

============  ======  =============  =====  =====  ======
Level         Placed  Spare and tie  Hold   Speed  SLVT %
============  ======  =============  =====  =====  ======
slice, rev A   24533            388   1159   2166   27.64
top, rev A     41891              0  10115   2006    3.81
slice, rev B   24533            388   1159   2166   27.64
top, rev B     41891              0  10115   2006    3.81
============  ======  =============  =====  =====  ======

The top holds 41,891 cells, 3,498 more than release 1.4: the routing buffer, the deeper queues
and their repair. Its hold cells fell from 10,284 to 10,115.

4 Other steps of make signoff
-----------------------------

Each step below is a target of ``make signoff`` run by make in the same build, after the runs of
section 3; every one passed.

.. code-block:: text

   tb                      10 runs pass; workload 2.000, latency 13
   route-top               flow figures of section 2
   check-floorplan-top     FLOORPLAN CHECK PASS
   store-high-paths        slice +155.9 ps setup, +37.0 ps hold; top +200.7 ps, +93.9 ps
   eco-revb-top            rev-B top on the patched slice's views
   check-top-frozen        TOP FROZEN PASS (the rev-B top's DEF equals rev A's, 306087 statements)
   gds-layers              11 interconnect layers differ at each level, M1-M6 and V1-V5
   eco-revb-bench          11 runs pass; longest hold among random reads 1 cycle
   own-checks-1000         9 passed; flat setup +116.6 ps, hold +7.6 ps (SS) and +5.1 ps (FF)
   own-checks-1100         3 passed; flat setup +25.6 ps
   own-checks-revb-1000    10 passed; flat setup +109.4 ps at desc_valid; ECO 0 cells added,
                           resized, moved or removed at either level
   own-checks-revb-1100    3 passed; flat setup +18.4 ps at desc_valid
   clock-figures-*         both grades and revisions pass
   macro-clocks(-revb)     SRAM clock pins pass at 3 corners
   hold-cells              10115 hold cells in the top
   handoff                 30 files a revision
   readback                7 passed, 0 failed

The design's targets: 238,155 placed cells (8 x 24,533 + 41,891), SLVT 27.64% in the slice, 3.81%
in the top and 23.45% over all levels; IR sums at the slice's real feed 1.42% and 1.52% on VDD,
1.51% and 1.64% on VSS, at 1.0 and 1.1 GHz.

Rev B's flat setup lies 7.2 ps under rev A's at both grades, at the output ``desc_valid`` of the
top, whose own layout is the same in both. The flat check counts the port budgets from the
register whose clock arrival lies nearest the mean over both levels' registers, which the rev-B
slice's rerouted nets can move. This was traced afterwards on the same build, in a session of the
layout tool that ran the flat check's script on the func mode at SS and 1.0 GHz and reported the
path to ``desc_valid`` in each revision:

.. code-block:: text

   revision  reference register                                 arrival  pessimism removed  slack
   rev A     u_slice4/u_quantizer.in_data[122]                 1453.6   25.1 ps            +119.2 ps
   rev B     u_slice1/u_quantizer.prepare_lane[2][6]           1451.9   17.0 ps            +109.4 ps

The launch path is the same in both, to the picosecond. The reference register moved from slice 4
to slice 1; the new one is clocked 1.7 ps earlier and shares less of the top's tree with the launch
register (down to ``clkbuf_2_0_0_clk`` in place of ``clkbuf_3_1__f_clk``), so 8.1 ps less clock
reconvergence pessimism is removed. That accounts for the whole 9.8 ps at ``desc_valid``, which in
rev A is not the worst end (+116.6 ps lies elsewhere). No path of the design changed.

The read-back ran once beside a second copy of itself that was stopped in its model read-back;
the model read-back was then run again alone, and its tables are the ones quoted in the
integration notes, section 4.9. The top timed flat from the package is 5.4 ps apart from the flat
check in setup at FF in both revisions (``u_token_queue.count_q[4]``), and at SS 5.6 ps in rev B
and 1.6 ps in rev A at a slice scan input; the row ``package_flat`` of ``signoff/listed`` then
bounded it at 5.6 ps (9.9 ps in release 1.4), and the package check of rev B passed again with
that bound. From commit 44e1524 on the row stands in ``signoff/pending``, whose list the sign-off
lock now admits it to (``signoff lock``: LOCK PASS), and ``signoff/listed`` is gone; the package
check of rev A passed with the row read there (4 flat figures within it, worst 5.4 ps at FF).

5 Release call
--------------

``make signoff`` ran as one call on a fresh clone of commit d34646a, whose inputs to every
layout, sign-off and own check equal those of commit 44e1524, with an empty build folder and
HOME unset::

  env -i PATH=$PATH FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE \
    bash -c 'unset HOME; cd release15 && time make signoff'

It started at 19:29 UTC and passed its 26 steps in 150 minutes (``make signoff: 26 steps passed in
150 min``). CI ran beside it for its first 19 minutes. An earlier call on commit 44e1524 was cut
off in its read-back, its last step, when the machine was shut down, and its build was lost with
the machine; none of its figures are used. The four slice runs ran side by side, then the four top
runs; the rev-B tops ran without the release bars for their frozen check's tool fault, which
version 1.6d of the sign-off still shows (``frozen.start is the final layout itself``), and
``make check-top-frozen`` passed in its place (306,087 statements equal).

=====================  =======  ===========  ==========  =========  ==========  ======
Configuration          Verdict  Period (ns)  Setup (ps)  Hold (ps)  Power (mW)  IR (%)
=====================  =======  ===========  ==========  =========  ==========  ======
tdq_slice                 PASS        1.000       +59.5       +3.9       29.99    0.47
tdq_slice_1100            PASS        0.909       +26.1       +3.9       31.65    0.51
sumbing_tdq               PASS        1.000      +118.7       +6.0      254.76    1.15
sumbing_tdq_1100          PASS        0.909       +27.7       +6.0      269.50    1.24
tdq_slice_revb            PASS        1.000       +59.4       +3.9       30.03    0.47
tdq_slice_revb_1100       PASS        0.909       +26.1       +3.9       31.69    0.51
sumbing_tdq_revb          OPEN        1.000      +118.7       +6.0      255.04    1.15
sumbing_tdq_revb_1100     OPEN        0.909       +27.7       +6.0      269.81    1.24
=====================  =======  ===========  ==========  =========  ==========  ======

The table was written by ``runs/grade_figures.py`` from the call's build. Every figure of it and
of the levels' table equals the record runs of section 3, and each sign-off's ``record`` item
passed against ``runs/signoff.csv``. The other steps gave the figures of section 4: flat setup
+116.6 and +25.6 ps in rev A and +109.4 and +18.4 ps at ``desc_valid`` in rev B, flat hold
+7.6 ps at SS and +5.1 ps at FF, IR sums at the slice's real feed 1.42% and 1.52% on VDD, 1.51%
and 1.64% on VSS, 10,115 hold cells in the top, 30 hand-off files a revision, and the read-back's
7 checks passed, with the package's flat func setup within the row ``package_flat`` of
``signoff/pending`` (worst +5.44 ps at FF in both revisions, +5.64 ps at SS in rev B, -1.56 ps in
rev A). The GDS files' sums: slice ``bfd184f5`` (release 1.4's), top ``52d6db37``, rev-B slice
``4bedf4d7``, rev-B top ``9ed18d22``.

CI (``.ci/run`` on a clean clone with HOME unset) passed on commit d34646a, 15 of 15 steps in 18.5
minutes beside the call, as it had on commits 027e8aa, 6008d45 and 44e1524.
