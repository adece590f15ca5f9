Top placement 1
===============

1 Run
-----

The top was synthesized (25,028 cells with the slices as boxes) and taken
through floorplan, power grid, scan swap, global placement with chain
stitching and detailed placement around eight copies of the placed slice's
abstract and timing model. The slice's model rests on an ideal clock and
placement parasitics, so every figure through a slice is an estimate.

2 Cause and fix
---------------

The first placement left the strip unroutable: the global router ended with
16,976 gcell edges over capacity by 21,807 tracks, almost all of them
horizontal, between x = 100 and 400 um. A count of the nets across vertical
cuts of the strip gave about 1,000 at the middle against some 1,000 usable
horizontal tracks in its 25 um, and the largest share had no named owner.
Those were the scan chains: the chains had been stitched as in the slice,
one column of the strip each, north through the column's west half and south
through its east half. In a strip 24 um tall that sorts the flops of a
half-column (67 um wide) by height alone, so each link ran up to 67 um sideways,
over 8,700 links. The chain ending farthest from the west edge also missed its
output budget::

  scan_out[3] (output)                  470.00  665.90 -195.90 (VIOLATED)

The stitching now tells the two cases apart by where a chain's ends lie. Where
they lie far apart along the strip, as in the top, the flops of a clock are
split into one band per chain by height, and each band is walked from the
start (``u_slice7/scan_out``) to the end (``scan_out`` on the west edge). The
slice keeps its columns. The results before and after are given below.

+-------------------------------+--------------------------+-------------------------+
| Figure                        | Column chains            | Band chains             |
+===============================+==========================+=========================+
| Global route overflow         | 16,976 edges, 21,807     | 13 edges, 13 tracks     |
|                               | tracks                   |                         |
+-------------------------------+--------------------------+-------------------------+
| Setup WNS, clk                | -195.9 ps (``scan_out``) | +43.1 ps                |
+-------------------------------+--------------------------+-------------------------+
| Detailed placement stage time | 40 s                     | 4 s                     |
+-------------------------------+--------------------------+-------------------------+

The strip's height was left at 25 um.

3 Results
---------

The figures at detailed placement are given below.

=========================================  ==========================================
Figure                                     Value
=========================================  ==========================================
Die                                        540.38 x 273.51 um
Slice pitch, channel                       66.04 um, 11.99 um
Utilization, cells, taps and slices        77 %
Scan chains                                4 x about 2,210 flops on clk, 234 on hclk
Setup WNS, TNS                             +43.1 ps, 0 ps
Hold (ideal clock)                         -33.6 ps
Global route overflow                      13 gcell edges, all with free tracks
=========================================  ==========================================

An earlier top netlist had ``hresetn`` reaching ``ahb_hreadyout`` through
logic alone, which no layout can meet against the 1.25 ns budgets at both ends
(-221 ps). The RTL of the run above registers it, and the path now has
658 ps to spare.

4 Not checked
-------------

The top is placed only. Hold has not been repaired, the clock tree is not
built, the slice's views are placement estimates, and no equivalence check ran
on the top's placed netlist.
