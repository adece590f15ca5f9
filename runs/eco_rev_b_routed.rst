ECO rev B, routed slice and top
===============================

1 Patch
-------

The rev-B grant rule was applied to the routed rev-A slice as a functional
patch, computed from two netlists: the routed rev-A netlist and the rev-B
synthesis of the slice. ``eco/eco_patch.py`` gives random words to every
input port and to the outputs of flops, clock gates and macros, matched by
name, with ``scan_en`` held at 0, and simulates both netlists with the kit's
Liberty functions. A load (a flop, clock gate or macro input, or an output
port) changes when its net's signature differs between the two. The patch
then moves gate inputs of the rev-A logic to nets of the new function,
cheapest first, for as long as that brings the changed loads closer to their
new values, and gives the loads that are left the new function directly. A
gate is copied from the rev-B netlist only where no unchanged rev-A net has
its signature, and the rev-A gates left without loads are removed. The new
``u_store.store_high`` flop is the scan twin of its synthesized cell.

The first version copied the whole rev-B cone of every changed load. It
needed 257 gates and removed 228, over the limit of 1% of the slice's cells.
Mending inside the rev-A logic, with each move judged by the bits it mends
for each gate it copies, brought the patch to 98 gates, and that layout
passed sign-off at both levels. Taking the move that copies fewest gates
first, and among those the one that mends most bits, brought it to 68 gates,
which is the patch kept. With 2,048 random words the search accepted moves
that a second simulation from other words found wrong at 10 loads, so the
signatures take 16,384 words. The patch is checked by that second simulation
at every load before it is written. The size of the patch against the limits
of the Specification, section 16, is given below.

==================================  ===================  ============================
Item                                Rev B                Limit
==================================  ===================  ============================
Loads whose function changes        102 of 6,461         none
Gates added                         68, and 1 port       about 40 to 80
                                    buffer
Flops added                         1 (store_high)       at most 2
Gates removed                       46                   none
Pins moved to new nets              71                   none
Rev-A cells resized by repair       7, one of them       none
                                    moved by 0.6 um
Cells added or moved                70 added, 1 moved    under 1%, about 229
Nets routed again                   176                  none
==================================  ===================  ============================

The changed loads are the bank enables and addresses, whose select now
depends on the write grant, the command queues' pop logic behind the read
grants, and the write queue's pop and level logic.

2 Slice layout
--------------

``flow/eco_slice.tcl`` reads the routed rev-A database and applies the patch.
The new flop takes the clock leaf of the nearest flop of the bank arbiter
(``clknet_leaf_30_clk``) and follows the nearest flop of that leaf in its
scan chain. ``cmd_store_high``, which rev A left unread, gets a port buffer
next to its pin. Fill is removed within 4 um of each new cell, all other
cells are locked, and only the new cells are legalized. Repair may change only
the new cells, the cells on the touched nets and those nets. The touched nets
lose their wires and are routed again from an incremental global route.

The first layouts placed each new gate at the mean of the loads that it
serves, which put chains of x1 gates at the macro pins. Setup after routing
was -938 ps. Each new cell now stands at the mean of the pins on its nets,
found in 20 rounds, and setup at placement was -192 ps, which repair of the
new cells and seven rev-A cells on their nets closed. A hold repair at the
flow's margin of 10 ps added 81 hold buffers on rev-A paths that ended
between 0 and 10 ps, so repair now runs only for a negative slack, and only
on the patched cells. The flow's own timing before and after the patch is
given below.

=====================================  ==============  ==============
Figure                                 Rev A           Rev B
=====================================  ==============  ==============
Setup, slow and fast scenes            +4.0 ps         +4.0 ps
Setup after placing the patch          not applicable  -192 ps
Hold, slow and fast scenes             +6.7 ps         +6.7 ps
Routing violations                     0               0
Antenna, wiring faults                 0, 0            0, 0
=====================================  ==============  ==============

The equivalence check of ``make eco-revb-slice`` proved the routed rev-B
netlist equal to the patched RTL, with ``scan_en`` held at 0, and sign-off's
equiv and rtl checks passed as well (section 4). The scan shift check of the rev-B netlist passed on all four chains, of which
chain 1 now holds 1,417 flops::

  SCAN PASS: 4 chains, 256 bits each, shifted without error

3 Top
-----

The top keeps its netlist and layout. Rev A's slices left ``cmd_store_high``
unread, so their timing views had no check on that pin and the top's repair
never timed its broadcast from ``u_store_ctrl.cmd_store_high_q``. With the rev-B
views the top failed setup on it::

  u_slice7/cmd_store_high (tdq_slice)  1286.85 1690.29 -403.44 (VIOLATED)

That was before the slice's port buffer. With it the miss was -47.0 ps.
``flow/eco_top.tcl`` times the routed top with the rev-B views and lets repair
change only the cells on the failing paths and the buffer tree of the same
register. In a first attempt repair shifted 28 neighbours by a site while it
legalized, so every other cell is now locked during repair. The figures are
given below.

=====================================  ==============  ==============
Figure                                 Rev A           Rev B
=====================================  ==============  ==============
Setup, slow and fast scenes            +18.2 ps        +15.4 ps
Hold, slow and fast scenes             +7.6 ps         +8.3 ps
Cells resized, added, moved            none            2, 0, 0
Nets routed again                      none            10
Routing violations                     0               0
=====================================  ==============  ==============

4 Sign-off
----------

The rev-B sign-off configurations include the same limits files as rev A and
describe the design with the patched copy's descriptions, which make writes
again with their files under ``build/eco/rev_b/src``. Sign-off reads the files
of a description from the project's root, so the patched copy's own
description would have named the frozen RTL. The slice's first whole run, on
the 98-gate patch, failed two items::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: cmd_store_high
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for tdq_slice_revb: run once with --record, and commit it

With the port buffer, both levels passed on the 98-gate patch, and those runs
wrote the rows of ``tdq_slice_revb`` and ``sumbing_tdq_revb`` in the record.
The runs on the 68-gate patch kept are summarized below::

  PASS  frozen       7 of 7 items passed
          note: clock_tree: frozen.except allows 1 changes
          note: placement: frozen.except allows 47 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS tdq_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

  PASS  frozen       7 of 7 items passed
  PASS  levels       1 of 1 items passed
  PASS  slack        36 of 36 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS sumbing_tdq_revb: 31 passed; not applicable: antenna, rebuilt, faults

The main figures of both revisions are given below. Those of rev A come from
the whole runs of ``signoff_clean_1.rst``.

=====================  ==============  ==============  ==============  ================
Figure                 tdq_slice       tdq_slice_revb  sumbing_tdq     sumbing_tdq_revb
=====================  ==============  ==============  ==============  ================
Verdict                PASS            PASS            PASS            PASS
Setup                  +12.2 ps        +12.2 ps        +45.3 ps        +26.5 ps
Hold                   +8.5 ps         +7.9 ps         +7.7 ps         +7.7 ps
Cell area              3,940.6 um2     3,943.1 um2     5,830.2 um2     5,830.2 um2
Power                  37.71 mW        37.72 mW        315.45 mW       315.58 mW
=====================  ==============  ==============  ==============  ================

5 Not checked
-------------

The record's rows of both rev-B levels hold the figures of the 98-gate runs,
which the 68-gate runs meet within the record's 2%. The [frozen] table of
the slice names the 46 removed gates and the one moved gate one by one, so a
rebuilt rev A with other gate names needs the list again. The own checks that
read the layout were run on rev B afterwards (``make own-checks-revb``) and
passed: scan shift of both levels, the IR split (1.59% and 1.65% of 3%) and
flat timing (setup +10.5 ps, hold +7.7 ps). The control outputs' run reads
the top's RTL, which rev B does not change, and was not repeated. The merged GDS
carries its date, so a rebuilt GDS needs a new slice run before the top's
levels check accepts it, and ``make signoff`` runs the rev-B slice before the
rev-B top for that reason.
