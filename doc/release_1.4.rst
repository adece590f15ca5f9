================================
sumbing-tdq Release 1.4
================================

Release 1.4 reads every hand-off view of both revisions back as chip integration reads it, and
measures it against the layout that it came from. The RTL, testbench, constraint figures, limits,
layouts and pins are release 1.3's (commit d826fa0), and the GDS files of both levels and
revisions keep release 1.3's sums. The release run is ``make signoff`` on a clean checkout of
commit 448c080, call 1 of run record ``release_1_4``; later commits change documents only.

1 Changes
=========

Timing models (Specification, section 14.8)
   The models that the top's sign-off and the hand-off read are written again after each level's
   sign-off, on that run's own extraction (``flow/models.tcl``), and their setup and hold tables
   are then timed on the same layout at each of their slews (``flow/model_tables.tcl``). The top's
   layout stages keep the writer's models on the flow's extraction, so the routed top of release
   1.3 stands. The tolerance of 5 ps on a model's optimism was fixed before the first comparison.

The top's LEF
   The abstract writer blocked every layer over the whole outline, the pins included.
   ``flow/lef_pin_access.py`` cuts each pin's shape, grown by its layer's minimum spacing, out of
   the blockage. Outline, pins, pin order and the M9 supply pins are release 1.0's.

The packages
   Each package carries each level's sign-off extraction as its SPEF, the models above, and one
   SDC a mode and corner, in which the budgets' reference is the register whose clock pin the
   level's sign-off chose at that corner, in place of a call to the sign-off tool's helper.

Read-back
   ``make readback``, the release call's last step, runs ``check-model-readback`` (every model
   against its layout in both revisions, at every budgeted port, corner and mode, in the layout
   tool and in mode ``func`` again in OpenSTA), ``check-lef-readback`` (the top's LEF over the
   kit's technology LEF against the final DEF and GDS), ``check-package`` (each level timed from
   its package alone at both grades, the top flat, and the GDS read by KLayout), and the failing
   cases of each on the real rev-A package. CI runs each check's self-test on a small generated
   block.

2 Faults that the read-back found
=================================

The faults below were found in release 1.3's hand-off views, and each was fixed in the writing of
the view (``runs/model_readback_1`` for the models).

=================================================  ===========  =========================================
Fault                                              Worst        Fixed by
=================================================  ===========  =========================================
Slice models' setup tables follow an input's slew  +8.6 ps at   tables timed on the layout at each slew
too little at long-wire inputs                     SS
Models written on the flow's extraction, whose     +17.9 ps at  models written on the sign-off's
vias have no resistance                            SS           extraction
Top LEF blocks every pin                           4,211 pins,  pin access cut from the blockage
                                                   VDD, VSS
Package SDCs source the sign-off tool's helper     every SDC    the chosen reference pin written in one
                                                                SDC a mode and corner
Package SPEF is the flow's extraction              2.6 ps       the sign-off run's extraction
=================================================  ===========  =========================================

Two findings of the first comparison were the comparison's own and changed the specification's
method before any figure was judged: the models carry no derate (section 14.8 first said they
did), and a pin's whole capacitance loads a parent's driver, so every figure now counts from the
pin at the slew that the SDC's driver gives there.

3 Model accuracy
================

The worst optimism and pessimism of each level's models in ps, over every interface, both
revisions and both modes, timed by the layout tool, from the read-back of the release call (the
tolerance is 5 ps on optimism). The integration notes, section 4.9, break them down by interface.

===========  =======  ==========  ===========  =========  ==========
Level        Corner   Setup opt.  Setup pess.  Hold opt.  Hold pess.
===========  =======  ==========  ===========  =========  ==========
tdq_slice    slow     +0.6        +0.7         -0.0       +0.4
tdq_slice    typical  +0.5        +0.7         +0.0       +0.3
tdq_slice    fast     +0.2        +0.5         +0.0       +0.2
sumbing_tdq  slow     +2.2        +1.1         +0.6       +2.1
sumbing_tdq  typical  +1.4        +0.6         +0.2       +1.2
sumbing_tdq  fast     +1.0        +0.7         +0.0       +0.9
===========  =======  ==========  ===========  =========  ==========

The worst of each level is the slice's ``comb_data[10]`` in setup at SS and the top's
``scan_in[2]``, whose chain enters the slices, whose models inside the top's were the writer's.
Rev B's figures lie within 0.1 ps of rev A's. OpenSTA reads every model within 1.5 ps in mode
``func``. With the SDC's driving cells left on the inputs, which the specification does not judge,
the worst is 7.8 ps, at the slice's outputs in hold at SS, from the whole 18 fF of its clock pin.
The fast model's late clock-to-output lies below the slow model's at every output, by 165.6 ps in
the slice and 204.0 ps in the top at least. A fast model that carries the slow model and a setup
arc made 20 ps optimistic each failed the read-back (``check-model-readback-bad``).

4 The packages alone
====================

Each package was timed in OpenSTA from its own files and the kit's libraries, one session a
level, grade, mode and corner (``make check-package``, ``runs/release_1_4``, section 3).

==================================  =====================  ==========================================
Read                                Figures a revision     Largest difference, both revisions
==================================  =====================  ==========================================
slice against its sign-off          24                     0.001 ps
top, with the slices' models,       24                     0.001 ps
against its sign-off
top flat against the flat timing    16                     0.4 ps, but func setup at FF 9.9 ps
check                                                      (listed)
merged GDS of each level            one top cell,          the kit's two SRAMs referenced without
                                    kit layers only        layout, allowed by name
==================================  =====================  ==========================================

The flat difference is a port path (``desc_ready``), whose budget the package's SDC counts from the
register that the top's sign-off chose and the flat timing check from the mean over both levels'
registers; the row ``package_flat`` on ``signoff/pending`` lists it. Broken copies of the package
failed as they must: the flow's slice SPEF (1.35 ps apart), a missing SPEF, an SDC that sources the
sign-off tool's helper, and a GDS with a layer that the kit does not define.

5 Both grades and both revisions
================================

The eight configurations of the release call (call 1 of ``runs/release_1_4``, commit 448c080).
Setup is the worst at SS and hold the worst at FF over both modes; power is on the sign-off
workload at the grade's period; IR drop is the sign-off's on the worse rail. Written by
``runs/grade_figures.py``.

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

Every figure equals release 1.3's call 3 but the tops' power, 0.04 mW lower in each, because the
top's power reads the slices' pin capacitance from their models, which the sign-off's extraction
gives 4.7% lower. The GDS files keep release 1.3's sums: slice ``bfd184f5``, top ``9dabb8cd``,
rev-B slice ``c2e68679``, rev-B top ``60cf9fe5``. The own checks of both revisions passed at both
grades, and the placed cells are release 1.3's:

============  ======  =============  =====  =====  ======
Level         Placed  Spare and tie  Hold   Speed  SLVT %
============  ======  =============  =====  =====  ======
slice, rev A   24533            388   1159   2166   27.64
top, rev A     38393              0  10284   1766    4.70
slice, rev B   24533            388   1159   2166   27.64
top, rev B     38393              0  10284   1766    4.70
============  ======  =============  =====  =====  ======

6 Open items and known limits
=============================

- The rev-B tops are open on the frozen check, a tool fault of the sign-off command (1.6d): it
  stops with "frozen.start is the final layout itself", since rev B leaves the top's own layout
  unchanged. Both rows stand on ``signoff/pending``; ``make check-top-frozen`` compares the two
  layouts in its place. It was tried again at the start of release 1.4's work and still stops so.
- The top timed flat from its package reads func setup at FF 9.9 ps above the flat timing check
  at both grades, at a port path (``desc_ready``): the package's SDC counts the top's budgets from
  the register that the top's sign-off chose, the flat check from the mean over both levels'
  registers. Every other flat figure agrees within 0.4 ps; the row ``package_flat`` on
  ``signoff/pending`` lists it.
- Through the slice's model, a parent's driver of ``clk`` sees the pin's whole 18 fF, where the
  layout shields part of it behind the wire, so the top's tree reads the slice's clock up to
  7.8 ps later at SS and 4.5 ps at FF than flat. The read-back reports the comparison with the
  SDC's drivers and does not judge it; flat timing covers the top's paths.
- The top's hand-off models are written with the slices' flow models inside, which makes the
  top's ``scan_in`` arcs, whose chains enter the slices, up to 2.2 ps optimistic against the
  slices' hand-off models.
- The merged GDS references the kit's two SRAM macros without defining them, since the kit ships
  them without layout.
- The rev-B tops' record runs of this release were stopped for memory while the release call ran,
  so their rows in ``runs/signoff.csv`` are release 1.3's, which the release call's rev-B runs
  equal.
- Release 1.3's open items stand: the patch's 93 spares, the slice's SLVT share of 27.64%, its
  hold of 3.9 ps at FF, the top's 10,284 hold cells, and the SRAMs' typical-only models, which
  make every figure through them an estimate.

7 Not run
=========

The read-back at the 1.0 GHz grade's models (the models are written at the flow's grade, and
their arcs do not depend on the period; the packages are timed at both grades), models of mode
``shift`` (the functional models meet the tolerance in that mode), the gate-level macro clock
checker, DRC beyond the sampled windows and LVS with devices, timing with slow or fast SRAM
models, the Murphi models, and rebuilds of releases 1.3, 1.2, 1.1 and 1.0.
