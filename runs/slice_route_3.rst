Slice route 3
=============

1 Run
-----

The first routed slice passed every layout and timing check of the sign-off
command except the static drop, which was run at the typical corner on the
bench's workload with the slice fed over its M6 supply pins.

2 Cause and fix
---------------

Both rails dropped almost twice the slice's share, at the scale macro::

  fail drop/VDD: 1.445 % (at most 0.8), 10.1 mV at u_store.u_scale_store.u_sram.u_ram (4.051, 128.544)
  fail drop/VSS: 1.4244 % (at most 0.8), 9.97 mV at u_store.u_scale_store.u_sram.u_ram (4.051, 128.544)

The standard cells dropped at most 3.6 mV. The sign-off command gives the
scale macro 3.2 mW, its Liberty power (2.8 mW, nearly all on the clock pin at
1 GHz) plus the 0.4 mW of the limits, and draws it at the macro's middle. The
macro is 5.51 um wide, about one pitch of the core grid's M5 straps, so a
single pair of straps crossed it, at its west edge. The current ran 2.3 um
along the macro's M4 bars and through one M5 strap into two M5 to M6 vias.

The scale macro now has a macro grid of its own: M5 straps 0.12 um wide at a
pitch of 1.35 um over the whole macro, tied to its M4 bars and to the M6
straps above. The banks keep the core grid's straps. The results before and
after are given below.

+-----------------------------+----------------------+----------------------+
| Figure                      | Core straps only     | Scale macro grid     |
+=============================+======================+======================+
| VDD drop                    | 1.445 % (10.1 mV)    | 0.442 % (3.09 mV)    |
+-----------------------------+----------------------+----------------------+
| VSS drop                    | 1.424 % (9.97 mV)    | 0.39 % (2.73 mV)     |
+-----------------------------+----------------------+----------------------+
| Drop at the scale macro     | 10.1 mV              | 2.6 mV               |
+-----------------------------+----------------------+----------------------+

3 Not checked
-------------

The check feeds the slice over the full length of its M6 pins. The top meets
those pins only where its M7 straps cross them, every 10.8 um per rail. The
same analysis run by hand with the feed limited to those crossings under
u_slice0 gave 0.45 % on VDD but 1.49 % (10.4 mV) on VSS at the scale macro,
whose nearest VSS strap of the top lies about 5 um east of it. That part of
the drop falls between the two levels, since the top draws the slice's current
from its pin shapes. It needs a denser M7 pitch over the slices or less power
in the scale macro, whose clock pin is not gated in the RTL.
