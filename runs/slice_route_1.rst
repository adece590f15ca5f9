Slice route 1
=============

1 Run
-----

The placed slice was taken through the new stages: clock tree, timing repair
at both corners, global routing with repair on its wires, and detailed routing
on eight threads. Every stage up to global routing passed, with setup at
+28.7 ps and hold at +10.5 ps on the global routes.

2 Cause and fix
---------------

Detailed routing stopped before its first pass, because no pin of the four
banks could be reached::

  [ERROR DRT-0073] No access point for u_store.g_bank\[0\].u_sram.u_ram/rd_out[0]
  (fakeram_256x64). 556 pins have none (fakeram_256x64/addr_in[0] FN: 2, ...).
  556 pins of blocks lie on no track of their layer

Every SRAM pin is an M4 square of one track's width, 19.104 um (wd_in[0]) and
so on above the macro's origin, so a pin meets an M4 track only where the
macro stands on a multiple of 0.048 um. The floorplan placed the banks exactly
on the row grid at y = 36.18 um and 78.30 um, which is off the M4 grid by half
a track. The scale macro happened to stand on a good position (120.96 um).

The rows start at 1.08 um and repeat every 0.27 um, and both grids meet every
2.16 um. The floorplan now rounds the bank rows and the scale macro up to that
grid (``macro_grid_y`` in the slice settings). The positions before and after
are given below.

+------------------------------+---------------------+---------------------+
| Macro                        | y before (um)       | y after (um)        |
+==============================+=====================+=====================+
| Banks 0 and 2                | 36.18               | 36.72               |
+------------------------------+---------------------+---------------------+
| Banks 1 and 3                | 78.30               | 79.92               |
+------------------------------+---------------------+---------------------+
| Scale macro                  | 120.96              | 123.12              |
+------------------------------+---------------------+---------------------+
| Pins without access          | 556                 | 0                   |
+------------------------------+---------------------+---------------------+
| Router violations            | not routed          | 0, in 5 s           |
+------------------------------+---------------------+---------------------+

The gap between the bank rows grew from 0.12 um to 1.2 um, and the store band
is 1.84 um taller than the plan's 84 um. The floorplan check then found banks
1 and 3 reaching past the 84 um band, so the band setting is now 85.84 um,
which moves nothing in the layout. The outline is unchanged.

3 Not checked
-------------

Global routing ended with
a few gcell edges one track over the capacity that the layer adjustments hold
back (2 to 8 edges, all with free tracks), which the router reports as no
overflow; the detailed router left no violation on them.
