Slice placement 2
=================

1 Run
-----

The slice's pins were put in the group order of the top's sections
(``disp_data``, ``egr0_data``, ``egr1_data``, control, ``comb_data``,
``comb_out_data``), in place of the lane-interleaved order of the first
placement, so that each bus runs straight to its partner registers in the
strip. The RTL and all settings were otherwise those of slice placement 1.

2 Cause and fix
---------------

With the new order six egress outputs missed the slice's 400 ps share, the
worst by 9 ps. The path runs from the credit FIFO's read pointer through the
read multiplexer, and its last gate drives some 100 um of wire to the pin
unrepaired::

  u_store.g_egress[1].u_fifo.read_pointer[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)   57.9
  _20350_/Y (NAND3x1_ASAP7_75t_SL)      19.3 fF  slew 222.8                    276.4
  egr1_data[41] (out)                                                          379.0
  slack (VIOLATED)                                                              -9.0

Placement only repaired slew and capacitance, which this net meets. Setup is
now repaired in the detailed placement stage, before legalization, for both
levels. The results before and after are given below.

+--------------------------------+-------------------------+-------------------------+
| Figure                         | Without setup repair    | With setup repair       |
+================================+=========================+=========================+
| Setup WNS, TNS                 | -9.05 ps, -30.5 ps      | +20.3 ps, 0 ps          |
+--------------------------------+-------------------------+-------------------------+
| Failing endpoints              | 6 (egress outputs)      | 0                       |
+--------------------------------+-------------------------+-------------------------+
| Hold (ideal clock)             | +2.7 ps                 | +13.7 ps                |
+--------------------------------+-------------------------+-------------------------+
| Global route overflow          | 2 gcell edges           | 5 gcell edges           |
+--------------------------------+-------------------------+-------------------------+
| Cell area with macros          | 6,740 um2               | 6,760 um2               |
+--------------------------------+-------------------------+-------------------------+
| SLVT share of cells            | not read                | 14.6 %                  |
+--------------------------------+-------------------------+-------------------------+

The repair also rebuffered the scan chains, which the floorplan check then
could not follow through the new inverters. The check now traces a chain
through buffers and inverters and lets a flop's output reach functional
ports beside the next scan input. All four chains hold 1,416 flops each, and
the placed netlist is still proved equal to the RTL.

3 Not checked
-------------

The top took the same setup repair (WNS +88.8 ps, hold -25.9 ps, 12 gcell
edges over capacity). Clock tree, routing and hold repair were not run.
