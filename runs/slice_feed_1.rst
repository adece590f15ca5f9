Slice feed 1
============

1 Run
-----

The slice's own sign-off feeds its M6 supply pins along their whole length.
The top meets those pins only where its M7 straps cross them, now every
5.4 um per rail (Top: static IR drop with the slices' current, section 3).
``make check-slice-feed`` repeats the analysis of Slice route 3, section 3,
on the signed-off layouts of both levels of rev A. It reads the routed top,
finds the top's M6-to-M7 vias on each slice's M6 pins, writes their centres
in the slice's coordinates, and runs the slice's sign-off configuration with
those points as its only supply sources (``--only power,ir``). The slice's
drop is then added to the top's own from the top's sign-off run. The lines
that it printed were::

  u_slice0   VDD: 460 vias from M6 to M7 on its pins, 0 off them
  u_slice0   VSS: 414 vias from M6 to M7 on its pins, 0 off them
  ...        (the same for u_slice1 to u_slice7)
  8 slices fed at the same points: 460 on VDD, 414 on VSS
  PASS  power        3 of 3 items passed, 275 s
  PASS  ir           2 of 2 items passed, 393 s
          pass drop/VDD: 0.55171 % (at most 0.8), 3.86 mV at u_store.u_scale_store.u_sram.u_ram (4.051, 128.544)
          pass drop/VSS: 0.59643 % (at most 0.8), 4.17 mV at u_store.u_scale_store.u_sram.u_ram (4.051, 128.544)
  PASS  IR drop on VDD: slice 0.552 % + top 1.174 % = 1.726 %, the limit is 3.0 %
  PASS  IR drop on VSS: slice 0.596 % + top 1.157 % = 1.754 %, the limit is 3.0 %
  IR SPLIT CHECK PASS

In the first call the top's sign-off run was being rewritten at the same
time, so the split failed on its missing report. It was run again on the
finished report and printed the last three lines above.

2 Results
---------

The slice's drop at its real feed is listed below, against the same
analysis with the earlier top grid and against the slice's own run.

==============================  ===============  ===============  ===============
Feed                            VDD              VSS              Sum with top
==============================  ===============  ===============  ===============
Whole pin length (own run)      0.416 %          0.491 %          1.59 %, 1.65 %
Top's vias, M7 every 10.8 um    0.45 %           1.49 %           not run
Top's vias, M7 every 5.4 um     0.552 %          0.596 %          1.73 %, 1.75 %
==============================  ===============  ===============  ===============

The worst point is still the scale macro. Both rails stay within the slice's share of 0.8 % and the sum
within 3 %, so the grid was left as it is. The check joins the own checks of
both revisions, and ``make signoff`` runs it.

3 What each run sees
--------------------

The sign-off command solves one level at a time. The slice's run holds every
feed point at the nominal supply, so the top's drop enters only as the top's
worst figure added to the slice's worst, a bound rather than one solution of
both grids. The top's run draws each slice's current from the slice's pin
shapes and so cannot see the slice's own grid. Neither run sees how the top's
drop differs from one via to the next under a slice. Which of the two runs
counts the resistance of the M6-to-M7 vias themselves was not read.

4 Check of the check
--------------------

The check was run once on the slice's database in place of the top's and
failed with ``SLICE FEED FAIL: build/flow/tdq_slice/10_final.odb holds no
tdq_slice instance``. The configuration writer failed on a points file with
one slice's point moved by 1 um (``u_slice1 is fed at other points than
u_slice0``) and on one without VSS points (``no feed point on VSS``).

5 Not run
---------

The rev-B layouts share the top's grid and the slice's power grid, and the
own checks of rev B run the same check on them; its figures are those of the
release run. The drop was solved at the sign-off command's power figures,
which rest on the typical-only SRAM models, so they are estimates.
