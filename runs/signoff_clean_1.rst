Sign-off from a clean checkout
==============================

1 Run
-----

``make signoff`` ran on a fresh clone of commit 0a88743 with an empty build
folder and an empty HOME. It synthesized and laid out the slice from its RTL
to GDS and its views, ran the slice's whole sign-off, laid out the top around
the new slice views, ran the top's whole sign-off, built and ran the rev-B
patch's testbench, and ran the own checks. Every step passed, and the run took
61 minutes on a machine that was running other jobs at the same time.

===========================  ===============================================
Step                         Result
===========================  ===============================================
route-slice                  GDS and views of tdq_slice
signoff-slice                SIGNOFF PASS tdq_slice, 29 passed
route-top                    GDS of sumbing_tdq with the slices merged
signoff-top                  SIGNOFF PASS sumbing_tdq, 30 passed
eco-revb-bench               11 of 11 runs as expected on rev B
own-checks                   8 passed, 0 failed
===========================  ===============================================

Both levels' figures equal those of the runs in the working build
(runs/slice_signoff_2 and runs/top_ir_1) to the last digit, because the flow
pins its thread counts.

2 Slice report
--------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  crossings    2 of 2 items passed, 110 s
   PASS  macros       11 of 11 items passed, 116 s
   PASS  electrical   13 of 13 items passed, 205 s
   PASS  parasitics   3 of 3 items passed, 206 s
   PASS  corners      11 of 11 items passed, 207 s
   PASS  slack        36 of 36 items passed, 208 s
   PASS  lvs          7 of 7 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  routing      6 of 6 items passed, 302 s
   PASS  coverage     3 of 3 items passed, 353 s
   PASS  bench        13 of 13 items passed, 391 s
   PASS  rtl          6 of 6 items passed, 393 s
   PASS  drc          3 of 3 items passed, 463 s
   PASS  exceptions   3 of 3 items passed, 477 s
   PASS  constrained  19 of 19 items passed, 477 s
   PASS  clocks       10 of 10 items passed, 477 s
   PASS  sdc          20 of 20 items passed, 478 s
   PASS  gatesim      20 of 20 items passed, 594 s
   PASS  mutants      2 of 2 items passed, 642 s
   PASS  power        3 of 3 items passed, 688 s
   PASS  ir           2 of 2 items passed, 748 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_dispatch_cycles_per_block=2 bench_store_latency_cycles=13 synth_cells=19724 die_area_um2=13310 core_area_um2=12561 cell_area_um2=3940.6 wire_length_um=2.116e+05 power_mw=37.708 period_ns=1 setup_slack_ns=0.012244 hold_slack_ns=0.008485 timed_endpoints=24098 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tdq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Top report
------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  crossings    6 of 6 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  macros       7 of 7 items passed, 225 s
   PASS  bench        14 of 14 items passed, 226 s
   PASS  parasitics   3 of 3 items passed, 253 s
   PASS  electrical   13 of 13 items passed, 256 s
   PASS  slack        36 of 36 items passed, 259 s
   PASS  corners      11 of 11 items passed, 260 s
   PASS  coverage     3 of 3 items passed, 264 s
   PASS  rtl          6 of 6 items passed, 434 s
   PASS  routing      6 of 6 items passed, 516 s
   PASS  power        4 of 4 items passed, 590 s
   PASS  lvs          7 of 7 items passed, 733 s
   PASS  gatesim      20 of 20 items passed, 856 s
   PASS  ir           2 of 2 items passed, 919 s
   PASS  mutants      2 of 2 items passed, 2009 s
   PASS  clocks       16 of 16 items passed, 2045 s
   PASS  exceptions   3 of 3 items passed, 2045 s
   PASS  constrained  19 of 19 items passed, 2046 s
   PASS  sdc          21 of 21 items passed, 2054 s
   PASS  drc          3 of 3 items passed, 2283 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_dispatch_cycles_per_block=2 bench_store_latency_cycles=13 synth_cells=25160 die_area_um2=1.4762e+05 core_area_um2=12327 cell_area_um2=5830.2 wire_length_um=3.4873e+05 power_mw=315.45 period_ns=1 setup_slack_ns=0.045342 hold_slack_ns=0.007718 timed_endpoints=46298 exceptions=14 excepted_endpoints=744 max_delays_ns=1
   SIGNOFF PASS sumbing_tdq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4 Rev B in the same checkout
----------------------------

The same checkout was then brought to commit a7e641d, which adds the routed
rev-B ECO, and ran ``make eco-revb-bench``, ``make signoff-revb-slice`` and
``make signoff-revb-top``. The rev-A stages were up to date and were not run
again. The patch came out as before (68 gates and 1 flop added, 71 pins moved,
46 gates removed, 0 loads wrong in the second simulation), the routed rev-B
slice was proved equal to the patched RTL, and both whole runs passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 115 s
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 47 changes
   SIGNOFF PASS tdq_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 149 s
   SIGNOFF PASS sumbing_tdq_revb: 31 passed; not applicable: antenna, rebuilt, faults

At commit f580709 the same checkout ran ``make own-checks-revb`` and ``make
handoff``, the two steps that ``make signoff`` had gained since, and both
passed. Every hand-off file of both revisions equals the working build's
by its SHA-256 sum, except the merged GDS files, which carry their write date.

5 Not covered
-------------

The rev-A run and the rev-B runs were made in two parts of one checkout, not
by one call of ``make signoff``. DRC ran on the windows that the sign-off command draws (36 of 150
in the slice, 303 of 1,512 in the top), and its markers in the rules that
stock blocks break too were not judged. Further draws of DRC alone, with seeds
2 to 5 on the slice and seed 2 on the top, passed as well; a draw with seed 3
on the top was stopped before it ended, to free the machine. LVS traced metal and vias to the
cells' pins, since the kit has no LVS deck.
