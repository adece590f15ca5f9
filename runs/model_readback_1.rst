Model read-back 1: release 1.3's timing models against their layouts
======================================================================

1 What was run
--------------

Release 1.3's hand-off packages (release call 3 on commit d826fa0, whose layouts the working build
holds unchanged) were read back with ``signoff/checks/model_readback.py`` as the specification,
section 14.8, defines the comparison. The 5 ps tolerance was committed (f30c45b) before the first
session. Each session is one level, corner, mode and side (layout or model) with one corner loaded,
in the layout tool's timer, at the 1.1 GHz grade's periods. A session of the slice takes about a
second and one of the top about two.

2 First comparison and its two corrections
------------------------------------------

The first sessions read the models without the SDC's derates, as the specification first said they
carried them, and kept the SDC's driving cells on every input. The slice's outputs then came out
29 to 32 ps optimistic in hold at SS and 13 to 19 ps in setup, and its inputs 9 ps optimistic in
setup. With the derates read on both sides the outputs agreed within 9.7 ps and showed the same
shift of about 8 ps at every port, so the models carry no derate. The specification was corrected
(d4cca6e) before any figure was judged, and the tolerance was left as it was.

The remaining 8 ps came from the slice's clock pin. It carries 18 fF, most of it a wire of some
23 ps to the root buffer. With the SDC's BUFx4 on ``clk`` the model's pin takes the whole 18 fF at
once (26.2 ps of drive), while the layout's driver sees the wire's resistance shield part of it
(15.5 ps, and the wire's 23 ps behind it), which the model's arcs already hold. Section 14.8 counts
every figure from the pin, so each input now takes the slew that the SDC's driver gives at the
model's pin, with no drive delay, on both sides. The comparison with the SDC's drivers is kept in
the report and not judged. At the top, ``rst_n``'s bound of one period, which ignores the clock
latency, read 433 ps optimistic. Liberty has no such arc, and the model's arc is the plain setup
check, within 0.1 ps of the layout's, so ``rst_n`` is compared as that check and the bound stays
with the SDC.

3 The slice's setup tables
--------------------------

With both corrections, 41 input checks of the slice stayed beyond the tolerance, all in setup:

=======  ==============  ===================  =============  ===============
Corner   Setup optimism  At port              Hold optimism  Outputs (worst)
=======  ==============  ===================  =============  ===============
slow     +8.6 ps         ``disp_data[82]``    +0.0 ps        0.7 ps pess.
typical  +6.0 ps         ``disp_data[82]``    +0.0 ps        0.7 ps pess.
fast     +3.5 ps         ``disp_data[119]``   +0.1 ps        0.5 ps pess.
=======  ==============  ===================  =============  ===============

``disp_data[82]`` carries 29.5 fF, a 35 ps wire to a buffer ahead of the quantizer's input
register. Timed at set slews on the port, layout and model agree exactly at 0 ps and part from
there::

  data slew (ps)        0      40      80    92.9     120     160
  layout slack (ps)   959.0   948.3   935.7   933.1   928.3   921.9
  model slack (ps)    959.0   951.3   943.5   941.8   938.1   932.7

Hold follows the slew in both alike. The model writer's setup tables thus follow the data slew less
steeply than the layout does, by up to 11 ps at 160 ps. The cause lies in the writer, so the fix
is in how the views are written: ``flow/model_tables.tcl`` times the layout once more with each
input at each of its tables' slews, against the clock at each of the clock's slews, and
``flow/model_tables.py`` writes those figures into every setup and hold table (64 timer updates a
corner, about a second for the slice). The tables agree with the writer's at 0 ps of data slew.

4 After the fix
---------------

=======  ===========  ==========  ==========
Corner   Level        Setup opt.  Hold opt.
=======  ===========  ==========  ==========
slow     tdq_slice    +0.7 ps     +0.0 ps
typical  tdq_slice    +0.5 ps     +0.0 ps
fast     tdq_slice    +0.3 ps     +0.0 ps
any      sumbing_tdq  +0.4 ps     +0.5 ps
=======  ===========  ==========  ==========

The new slice models were first tried as the flow's own views. The top's layout stages, which are
timing driven, then placed the top again (about two minutes), and the new top met setup at
0.909 ns by only 2.1 ps against 27.2 ps (a top input path with hold cells, not a path into a
slice). The timed models were therefore made a stage of their own after the abstract
(``11_tables``), which the top's sign-off and the hand-off read, while the top's layout stages keep
the writer's models. With the timed models, the sign-off's slack item of release 1.3's top gave
+27.2 ps setup at 0.909 ns, +118.2 ps at 1.0 ns and +5.1 ps hold, as before, and the GDS files
of both levels and revisions keep release 1.3's sums.

5 The sign-off's extraction
---------------------------

Release 1.3's packages carried the flow's SPEF, on which the models were written. The packages of
release 1.4 carry the sign-off run's own extraction instead, which gives the vias their
resistance (V1 to V3 at 17.2 ohm, down to 6.3 ohm at V8 and V9) where the flow's gives none, so
that the package times as the sign-off does (``signoff/checks/package_timing.py``). Against that
extraction, the models written on the flow's read up to 17.9 ps optimistic in setup at the slice's
inputs and up to 12.0 ps in hold at the top's combine inputs: the clock reaches the slice's input registers
some 13 ps earlier with the vias' resistance, which moves every port path (``disp_data[0]``: setup
slack 911.1 ps on the flow's extraction, 895.0 ps on the sign-off's, in both timers). Worst slacks
inside a level, which launch and capture on the same tree, moved by 1.5 ps at most.

The models that the sign-off and the hand-off read are therefore written on the sign-off run's
extraction, in a stage after the level's sign-off (``flow/models.tcl``, ``12_models``), and their
tables are timed on the same extraction. The top's layout stages keep the writer's models on the
flow's extraction. With the slice's models so written, the top's slack item gave the same worst
setup (+27.2 ps at 0.909 ns, +118.2 ps at 1.0 ns) and hold (+5.1 ps) as before, and every judged
figure of both levels met the tolerance again (worst +2.2 ps, the top's ``scan_in[2]`` at SS,
whose chain enters the slices).

6 The sign-off's timer
----------------------

The same packages were read back in OpenSTA, which the sign-off runs, with the same scripts. The
models read the same in both timers (within 0.001 ps). The layouts did not: the layout tool times
some complex cells' hold arcs earlier (an AO32x1 at 43.5 ps against 56.3 ps), so the top's
``disp_last`` reads 20.2 ps less hold slack in the layout tool, and the model, written there, is
that much pessimistic in OpenSTA. Every judged figure met the tolerance in both timers. OpenSTA
passes no clock edge through a clock gate that ``scan_en`` holds open, so in mode ``shift`` it
times no scan port, and it gives a port that no path reaches a slack of exactly zero. The read-back
therefore reads both modes in the layout tool and mode ``func`` again in OpenSTA, and looks a zero
slack up as a path.

7 Not run
---------

The comparison at the 1.0 GHz grade: the arcs do not depend on the period, and the models are
written at the flow's grade. Hand-off models of mode ``shift``: the functional models meet the
tolerance at ``scan_in`` and ``scan_out`` against the layout in mode ``shift``.
