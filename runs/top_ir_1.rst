Top: static IR drop with the slices' current
============================================

1 Run
-----

The top's whole sign-off was run again once the slice's own run had passed.
This time the power check counted each slice with the 37.7 mW of its own run,
which the earlier top run had not, and the top's drop went over its share:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.3881 % (at most 2.2), 16.7 mV at u_slice4 (302.787, 148.587)
         fail drop/VSS: 2.6171 % (at most 2.2), 18.3 mV at u_slice0 (38.979, 148.203)

The top then drew 315.7 mW, of which the slices took 301.7 mW. Every other
check passed except ``levels`` (its pending row had nothing left to judge) and
``record`` (the figures had moved).

2 Diagnosis
-----------

The worst points lie at the middle of a slice, halfway between two bump rows
and between two M9 straps of the rail. The drop was solved again on the
sign-off layout with the resistance of one layer at a time set to almost zero.
The VDD results are given below.

==============================  ==========
Layer without resistance        VDD drop
==============================  ==========
none                            2.39%
M6 (the slices' supply pins)    1.23%
M7                              1.88%
M8                              1.33%
M9                              1.95%
V6                              2.37%
==============================  ==========

The current of a slice spreads along its M6 pins to the M7 straps and from
there through M8 to the M9 straps. M8, with 1.6 um straps every 25 um per
rail, and the M6 pins between M7 straps 10.8 um apart took most of the drop.
M8 and M9 carry no signals, and M7 over the slices carries almost none.

3 Fix
-----

The M8 straps were widened to 2.0 um (the deck's largest width) and set
every 12.5 um per rail. Over each slice, a macro grid draws its own M7 straps
every 5.4 um per rail in place of the core grid's, with vias to M6 and M8.
M9 was widened to 2.0 um and kept at the bumps' 50 um. Other variants were
solved on the same layout before the flow ran, as given below.

=================================================  ==========  ==========
Grid                                               VDD         VSS
=================================================  ==========  ==========
before                                             2.39%       2.62%
M8 2.0 um every 12.5 um                            1.42%       not run
M8 2.0 um every 6.25 um                            1.08%       not run
M8 every 12.5 um, slice M7 every 10.8 um           1.03%       1.71%
M8 every 12.5 um, slice M7 every 5.4 um (chosen)   1.19%       1.15%
=================================================  ==========  ==========

The chosen grid keeps both rails near half of the top's share.

4 Result
--------

The top was laid out again from the floorplan with the new grid, and its
whole sign-off run gave the figures below. Only ``record`` failed, because the
figures had moved, and the figures were then recorded.

=====================  ==================  ==================
Figure                 Before              After
=====================  ==================  ==================
IR drop, VDD           2.39%               1.17%
IR drop, VSS           2.62%               1.16%
Setup, SS              +5.7 ps             +45.3 ps
Hold, FF               +6.9 ps             +7.7 ps
Cell area              5,898 um2           5,830 um2
DRC, LVS               0, clean            0, clean
=====================  ==================  ==================

With the slice's 0.49%, the drop of both levels is 1.66% (VDD) against the
limit of 3%. The slices' power is the figure of their own run at the typical
corner, and the SRAMs' share of it rests on typical models, so the drop is
an estimate.
