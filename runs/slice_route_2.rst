Slice route 2
=============

1 Run
-----

The clock tree of ``clk`` was built at the slow corner from LVT buffers, with
a slew aim of 60 ps at the clock pins and a skew limit of 30 ps, and with the
clock wires estimated on M5. The tree builder put each of the five SRAMs on a
leaf of its own inside the register tree, so no separate macro tree arose and
no clock pin had to be moved by hand. The figures of the tree are given below.

==========================================  =====================================
Figure                                      Value
==========================================  =====================================
Buffers                                     293 to 302, all LVT
Latency at the slow corner (estimate)       246 to 273 ps
Bank and scale macro clock pins             278 to 284 ps late arrival
Largest slew at a clock pin, slow corner    59.4 ps
==========================================  =====================================

2 Cause and fix
---------------

Hold repair at both corners after the tree added 3,815 buffers, 4.3 % of the
slice's cell area. Almost all of them went on scan links, where one flop's QN
drives the next flop's SI directly. At the fast corner 3,515 SI pins had under
10 ps of hold slack and 709 had none::

  u_combine.input_scale[2]$_DFF_P_/CLK  (leaf of u_input_gate)    146.99
  u_combine.input_valid$_DFF_P_/CLK     (leaf_26 of the root)     189.54
  clock reconvergence pessimism                                   -6.79
  slack (VIOLATED)                                               -18.01

The chains had been stitched by location before the tree existed, so 4,218
of the 5,660 links joined flops on two different leaves. The tree is balanced
at the slow corner, but a gated branch and a plain one scale differently to
the fast corner, and such pairs lie up to 40 ps apart there, with little
common path to credit.

The clock tree stage now orders each chain again once the tree is built. A
chain keeps its flops, its ends and the walk that stitching gave it, but the
flops of one leaf follow each other in the order in which the walk first
reached that leaf. The results before and after are given below.

+-----------------------------------+------------------------+------------------------+
| Figure                            | Chains by location     | Chains by leaf         |
+===================================+========================+========================+
| Links between two leaves          | 4,218                  | 411                    |
+-----------------------------------+------------------------+------------------------+
| SI pins under 10 ps, fast corner  | 3,515                  | about 290              |
+-----------------------------------+------------------------+------------------------+
| Hold buffers in timing repair     | 3,815                  | 462                    |
+-----------------------------------+------------------------+------------------------+
| Cell area after timing repair     | 7,139 um2 (+4.3 %)     | 6,877 um2 (+0.5 %)     |
+-----------------------------------+------------------------+------------------------+
| Setup WNS after timing repair     | +36.0 ps               | +33.4 ps               |
+-----------------------------------+------------------------+------------------------+
| Hold WNS after timing repair      | +10.0 ps               | +10.0 ps               |
+-----------------------------------+------------------------+------------------------+

The floorplan check still finds four chains of 1,416 flops, one clock each,
and the sign-off equivalence and RTL checks pass with ``scan_en`` at 0.

3 Not checked
-------------

A scan shift simulation of the reordered chains was not run in this record.
The LVT and SLVT trees were compared only by their estimated latency (281 ps
against 230 ps), and LVT was kept as the flops' own threshold.
