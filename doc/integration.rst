=============================
sumbing-tdq Integration Notes
=============================

1 Block
=======

``sumbing_tdq`` is delivered as one hardened block of 539.73 x 273.51 um, which contains eight
copies of the hardened slice ``tdq_slice`` of 54.054 x 246.24 um. These are the outlines of the
routed LEF views of both revisions, frozen at RTL freeze. The specification, section 12.3, derives
the top's width from the slice width, the channels and the rounding of the slice pitch to the
track grid. The die carries four instances, one
for each scale-up port group. Each instance abuts its NoC port along its south edge and takes
AHB-Lite, clocks, resets and scan on its west edge near the south corner. Its ports and protocols are
specified in the Interface.

2 Clocks and resets
===================

The chip must provide the clocks and resets below. The two clocks are asynchronous to each other,
and the block contains every synchronizer between them.

===========  ========================================================
Pin          Requirement
===========  ========================================================
``clk``      1.0 GHz or, in the fast part, 1.1 GHz (0.909 ns), 30 ps
             setup and 8 ps hold uncertainty, 10 ns in scan shift. The insertion delay is 467.6 to 494.4 ps at
             slow and 282.7 to 306.8 ps at fast (Specification,
             section 14.6).
``hclk``     400 MHz, 75 ps uncertainty, 10 ns in scan shift. The
             1.1 GHz grade times it at 2.2725 ns, 2.5 core periods,
             which covers the fabric's 400 MHz. The
             insertion delay is 159.6 to 163.0 ps at slow and 90.2 to
             95.9 ps at fast.
``rst_n``    asynchronous, active low, at least 8 ``clk`` cycles low.
             Both edges are synchronized inside, so it may change in
             any cycle.
``hresetn``  active low, at least 2 ``hclk`` cycles low, released
             synchronously to ``hclk`` by the fabric and timed as an
             ``hclk`` input (1.25 ns).
===========  ========================================================

Either reset may be asserted alone, and the other domain keeps working (Specification, section
10.2). After ``rst_n`` the block takes the current CTRL from the AHB-Lite side before it accepts
dispatch, so dispatch does not start while ``hresetn`` is held low. The chip-level paths to the
ports must meet the budgets below, counted from the mean clock arrival at the block's port
registers.

============================================================  =========  =================  ========================
Ports                                                         Clock      Budget in and out  Driver and load
============================================================  =========  =================  ========================
``disp_``, ``egr0_``, ``egr1_``, ``comb_in_``, ``comb_out_``  clk        0.40 ns            BUFx4_ASAP7_75t_L, 5 fF
``route_``, ``desc_``                                         clk        0.50 ns            BUFx4_ASAP7_75t_L, 10 fF
``ahb_``, ``hresetn``                                         hclk       1.25 ns            BUFx4_ASAP7_75t_L, 10 fF
``scan_in``, ``scan_out``                                     clk, hclk  0.50 ns            BUFx4_ASAP7_75t_L, 10 fF
============================================================  =========  =================  ========================

3 Pin order
===========

The south-edge bus order and the west-edge group are frozen in Interface, section 10, together with
the RTL. The order is lane-major, so the 448 lane bits of each slice lie directly under it and the
shared control, routing, descriptor and request pins lie under slices 2 to 5. The floorplan places
the pins from that order, and the block's LEF carries them. The NoC port must present its buses in
the same order, since it abuts the block without a channel for reordering. The edges are summarized
below.

=====  ======  =====  ================================
Edge   Layers  Pins   Content
=====  ======  =====  ================================
south  M5, M7  4,110  3,584 lane bits, 526 shared pins
west   M4, M6  101    clocks, resets, scan, AHB-Lite
=====  ======  =====  ================================

4 Hand-off views
================

Each revision is handed over as one package that holds both levels. ``make handoff-rev-a`` writes
rev A to ``build/handoff/rev_a``, ``make handoff-rev-b`` writes rev B to ``build/handoff/rev_b``, and
``make handoff`` builds both. A chip integrator needs only the top's views, which already contain
the slices. The slice views serve flat timing and the ECO. Every package carries
``MANIFEST.sha256`` with the SHA-256 sum of each of its other files. The GDS is written without
dates, so a rebuild of the same layout gives the same bytes and the same sums.

4.1 Package contents
--------------------

The files of one package are listed below, with the make target that builds each view and the
sign-off run configuration whose run covers it. Where two entries are given, the first is for rev A
and the second for rev B. A corner is ``slow``, ``typical`` or ``fast`` (section 4.3), and a mode
``func`` or ``shift``.

============================  =======================  ==================  ====================================
File                          Content                  Make target         Sign-off run configuration
============================  =======================  ==================  ====================================
``tdq_slice.gds``             slice layout with its    ``route-slice``,    ``signoff/tdq_slice.toml``,
                              cells and macros         ``eco-revb-slice``  ``signoff/tdq_slice_revb.toml``
``tdq_slice.lef``             abstract with pins,      ``views-slice``,    ``signoff/sumbing_tdq.toml``,
                              blockages and power      ``eco-revb-slice``  ``signoff/sumbing_tdq_revb.toml``
                              pins
``tdq_slice.<corner>.lib``    timing model of the      ``views-slice``,    ``signoff/sumbing_tdq.toml``,
                              routed slice at slow,    ``eco-revb-slice``  ``signoff/sumbing_tdq_revb.toml``
                              typical and fast, its
                              constraint tables timed
                              on the layout
``tdq_slice.v``               routed netlist with the  ``route-slice``,    ``signoff/tdq_slice.toml``,
                              scan chains              ``eco-revb-slice``  ``signoff/tdq_slice_revb.toml``
``tdq_slice.spef``            the sign-off run's       ``handoff-rev-a``,  ``signoff/tdq_slice.toml``,
                              extracted parasitics     ``handoff-rev-b``   ``signoff/tdq_slice_revb.toml``
``tdq_slice.<mode>.<c>.sdc``  constraints of the       ``handoff-rev-a``,  ``signoff/tdq_slice.toml``,
                              ``func`` and ``shift``   ``handoff-rev-b``   ``signoff/tdq_slice_revb.toml``
                              modes at each corner c
``tdq_slice.pins.txt``        pin order along the      ``handoff-rev-a``,  none for rev A,
                              south edge               ``handoff-rev-b``   ``signoff/tdq_slice_revb.toml``
``sumbing_tdq.gds``           top layout with the      ``route-top``,      ``signoff/sumbing_tdq.toml``,
                              routed slices merged     ``eco-revb-top``    ``signoff/sumbing_tdq_revb.toml``
``sumbing_tdq.lef``           abstract with pins,      ``views-top``,      none, written from the database that
                              blockages and power      ``handoff-rev-b``   ``signoff/sumbing_tdq.toml`` or
                              pins                                         ``signoff/sumbing_tdq_revb.toml``
                                                                           signs off
``sumbing_tdq.<corner>.lib``  timing model of the      ``views-top``,      as ``sumbing_tdq.lef``
                              routed top at slow,      ``handoff-rev-b``
                              typical and fast, its
                              constraint tables timed
                              on the layout
``sumbing_tdq.v``             routed netlist,          ``route-top``,      ``signoff/sumbing_tdq.toml``,
                              instantiating            ``eco-revb-top``    ``signoff/sumbing_tdq_revb.toml``
                              ``tdq_slice``
``sumbing_tdq.spef``          the sign-off run's       ``handoff-rev-a``,  ``signoff/sumbing_tdq.toml``,
                              extracted parasitics     ``handoff-rev-b``   ``signoff/sumbing_tdq_revb.toml``
``sumbing_tdq.<m>.<c>.sdc``   constraints of the       ``handoff-rev-a``,  ``signoff/sumbing_tdq.toml``,
                              mode m, ``func`` or      ``handoff-rev-b``   ``signoff/sumbing_tdq_revb.toml``
                              ``shift``, at corner c
``sumbing_tdq.pins.txt``      pin order along the      ``handoff-rev-a``,  none for rev A,
                              south and west edges     ``handoff-rev-b``   ``signoff/sumbing_tdq_revb.toml``
``grade_<grade>.tcl``         the periods and port     ``handoff-rev-a``,  the mode variables of each grade's
                              budgets of the 1000 and  ``handoff-rev-b``   configurations (``_1100`` names for
                              1100 MHz grades                              1.1 GHz)
``MANIFEST.sha256``           sums of the files        ``handoff-rev-a``,  none
                              above                    ``handoff-rev-b``
============================  =======================  ==================  ====================================

The SDCs read the grade's periods and budgets, in ps, from the environment and stop where one is
missing: source ``grade_1000.tcl`` or ``grade_1100.tcl`` before them. Both grades sign off the
same views (Specification, section 14.7). The project's SDCs count each port budget from the mean
clock arrival at the level's registers, which a helper of the sign-off tool measures in the
session. The package holds one SDC a mode and corner instead, written by make, in which that
measurement is replaced by the register whose clock pin the level's sign-off run chose as the
reference at that corner, so that they read in any timer without the sign-off tool.

The views of release 1.4 in both packages were built by its release call (``runs/release_1_4``),
in which the configurations named above and their ``_1100`` twins gave SIGNOFF PASS, but for the
rev-B tops' frozen check, a fault of the sign-off tool. The sign-off runs read each level's routed
DEF, from the same database as its netlist, and the top's runs read the slice's LEF, Liberty and
GDS of the same revision. The routed netlists of both levels are also read by the scan shift
checks, and the rev-B slice netlist is proved equal to the patched RTL. The rev-B runs hold the pin order and the outline to rev A's in their [frozen] table.

4.2 Pin order files
-------------------

The pin order files are read from the routed DEF, one line per signal pin in order along its edge.
South-edge pins run west to east and west-edge pins south to north. Two comment lines at the top
give the level's outline and the column names. The columns are listed below.

======  ===============================================================
Column  Content
======  ===============================================================
edge    ``south`` or ``west``
order   position along the edge, counted from 1
pin     port name
layer   metal layer of the pin shape
x_um    centre of the pin shape, from the level's lower left corner
y_um    centre of the pin shape, from the level's lower left corner
======  ===============================================================

Every pin of ``tdq_slice`` lies on its south edge (604 pins), so its file has no west-edge lines.
``sumbing_tdq`` has 4,110 pins on the south edge and 101 on the west edge. The supply pins are not
listed. The file build fails when a pin lies off the level's pin edges or an edge has no pin.

4.3 Corners and parasitics
--------------------------

The Liberty views are written at the corners below, one corner a file.

=======  =======  ======  ===========  =================
Corner   Process  Supply  Temperature  Use
=======  =======  ======  ===========  =================
slow     SS       0.63 V  100 C        setup and hold
fast     FF       0.77 V  0 C          hold
typical  TT       0.70 V  25 C         power and IR drop
=======  =======  ======  ===========  =================

The kit's extraction rules hold a single model (model 0), which they do not tie to a process
corner. Each level therefore has one SPEF, which serves the slow, typical and fast views alike.
The package's SPEF is the level's sign-off run's own extraction, which gives the vias their
resistance. The flow's extraction leaves them at none, because the kit's technology LEF gives
none. Its worst slacks lie up to 1.5 ps from the sign-off's, and a port path up to 16 ps, so the
timing models are written on the sign-off's extraction too.

The files that serve each use at the top are listed below. A model stands for the block in the
chip's timing, and the SDC of the same corner times the block alone from its netlist and SPEF, as
its sign-off did. The slice's files of the same names serve the same uses where the top is timed
flat with the slices' netlists and SPEF, and for an ECO.

===========================  ===================================  ================================
Use                          Files                                Note
===========================  ===================================  ================================
setup at SS                  ``sumbing_tdq.slow.lib``,            either grade, either mode
                             ``sumbing_tdq.<mode>.slow.sdc``
hold at FF                   ``sumbing_tdq.fast.lib``,            either grade, either mode
                             ``sumbing_tdq.<mode>.fast.sdc``
power and IR drop at TT      ``sumbing_tdq.typical.lib``,
                             ``sumbing_tdq.<mode>.typical.sdc``
1.0 GHz or 1.1 GHz           ``grade_1000.tcl``,                  sourced before the SDC
                             ``grade_1100.tcl``
scan shift                   the functional models                section 4.8
===========================  ===================================  ================================

4.4 Estimates
-------------

The SRAM macros have typical Liberty only, and their delays are derated by 10% instead of 5% at
every corner. The figures below rest on that model and are estimates.

=====================================================  ==========================================
Figure                                                 Where it is used
=====================================================  ==========================================
Setup on the egress read path, from a bank to its      slice sign-off at slow, flat timing
read stage register
Hold into the macros' address, enable and data pins    slice sign-off at slow and fast
Macro power, 3.0 mW for each 256x64 bank and 0.4 mW    power of both levels, 99.2 mW for the
for each 64x21 macro                                   block
Static IR drop                                         IR drop of both levels
=====================================================  ==========================================

4.5 Rev A and rev B views
-------------------------

The two packages have the same file names. Pins and outline must not differ between them, and
``make handoff-rev-b`` fails if the rev-B pin order file or LEF size of either level differs from
rev A's. The views compare as listed below.

=================  ==========================================================================
View               Rev B against rev A
=================  ==========================================================================
LEF                identical at both levels, 54.054 x 246.24 um and 539.73 x 273.51 um
Pin order          identical at both levels
SDC                identical, since both revisions share the constraints
Slice GDS          90 spare cells of rev A wired on M1 to M6, no cell added, removed, moved or
                   resized (section 8.1)
Slice netlist      the same change, with 27 rev-A gates left in place with their outputs unloaded
Top GDS            the rev-B slices merged in, the top's own cells and shapes unchanged
Top netlist        the same cells and nets as rev A's
Slice Liberty      the same pins, with setup and hold arcs added on ``cmd_store_high``, which
                   rev A leaves unread, and values from the patched slice
Top Liberty        the same pins and arcs, with values from the rev-B slices
SPEF               extracted again from the patched layout
=================  ==========================================================================

The files of one revision must not be mixed with the other's, because the top's GDS and timing
views of a revision are built from that revision's slices.

4.6 Changes from release 1.0
----------------------------

Release 1.1 keeps release 1.0's ports, pin order, outline, power pins and constraints at both
levels, so it replaces release 1.0 without a change to the floorplan or the chip-level budgets.
``make handoff`` compares the LEF views of both levels, pin by pin (name, direction, use, layers,
shapes and places) and with their size, and the pin order files with those of release 1.0, and
fails on any difference. The other views change as listed below.

=================  ==========================================================================
View               Release 1.1 against release 1.0
=================  ==========================================================================
LEF, pin order     identical at both levels and in both revisions
SDC                identical
Slice GDS,         each SRAM macro is clocked through its own 8x clock gate
netlist            (Specification, section 11.1), and the slice is synthesized and laid out
                   again inside the same outline
Slice Liberty      the same pins and arcs, with values from the new layout
Slice power        lower by the macro clock edges of idle cycles, 5.60 mW on the sign-off
                   workload (Section 5)
Top GDS, netlist   laid out again around the new slice views, with about 4,000 fewer hold
                   cells (Specification, section 14.6)
Top Liberty        the same pins and arcs, with values from the new layout
SPEF               extracted from the new layouts
=================  ==========================================================================

4.7 Choosing a revision
-----------------------

Rev A is the frozen design, in which a write always wins a bank against an egress read. Rev B lets
the egress read win the bank while the store is more than three quarters full (more than 384 of its
512 block slots), and holds dispatch for one beat for each cycle in which a write loses its bank.
Section 8 gives the behaviour at the ports. Rev B may be integrated only after the network interface
owner has approved the change. Until then rev A is the revision to integrate. Because both revisions
share the ports, pin order, outline, power pins and constraints, the choice changes neither the
floorplan nor the chip-level budgets, and one package can replace the other late.

4.8 Timing models
-----------------

Each model holds, at each port that has a budget, a setup and a hold constraint against its clock
at the inputs and a late and an early clock-to-output delay at the outputs, as tables over the
clock's and the pin's slew or the output's load. There is no combinational arc. The models are
written from the functional SDC, one corner a session, on the level's sign-off extraction, and
their setup and hold tables are then timed again on the layout at each of their slews, because
the writer's setup tables follow an input's slew too little where a long wire runs from the pin
(up to 8.6 ps at SS in the slice). The
models carry no derate, so the chip's SDC derates them like any cell, as the top's sign-off derates
the slices' models. A model leaves out the paths that stay inside the block, which the level's own
sign-off covers, and it carries the SRAMs' typical-only timing derated by 10%, and the one
extraction that serves every corner. Three figures stay with the SDC and not the model:

- The reset's bound: ``rst_n`` must reach its synchronizer within one core period, counted
  without the clock latency. Liberty has no such arc, so the model gives ``rst_n`` its plain setup
  check, and the chip's SDC must carry the bound (``set_max_delay`` with
  ``-ignore_clock_latency``, and no hold check).
- ``scan_en``, which both modes hold by case analysis, has no arc in either mode. It must settle
  before the first shift or capture edge that follows its change.
- The drive of each pin: the model takes a pin's whole capacitance as one load, where the layout
  shields part of it behind the wire's resistance. A driver of the slice's ``clk`` pin therefore
  reads up to 7.8 ps more delay at SS through the model (4.5 ps at FF) than flat. The top's
  figures of this kind are given in section 4.9 with the accuracy.

The same models serve mode ``shift``: at ``scan_in`` and ``scan_out`` they meet the tolerance
below against each layout timed in mode ``shift``, so no shift-mode model is handed over.

4.9 Accuracy of the models
--------------------------

The models were read back against their layouts in both revisions (Specification, section 14.8):
each layout and each model timed in a session of its own at one corner, with every input at the
slew that the SDC's driver gives at the model's pin, and every figure counted from the pin. A model
is optimistic where its slack is larger than the layout's, and may be so by at most 5 ps. The table
below gives rev A's worst optimism and pessimism in ps by level, interface and corner, in mode
``func``, timed by the layout tool. It was written by ``runs/readback_figures.py`` from the
read-back of release 1.5's build (runs/release_1_5).

===========  ===========  =======  =====  ==========  ===========  =========  ==========  =================
Level        Interface    Corner   Ports  Setup opt.  Setup pess.  Hold opt.  Hold pess.  Worst optimism at
===========  ===========  =======  =====  ==========  ===========  =========  ==========  =================
tdq_slice    scan         slow     8      +0.0        +0.6         -0.0       +0.3        scan_in[2]
tdq_slice    scan         typical  8      -0.0        +0.4         +0.0       +0.2        scan_in[2]
tdq_slice    scan         fast     8      +0.0        +0.4         +0.0       +0.1        scan_in[1]
tdq_slice    slice strip  slow     594    +0.6        +0.7         +0.0       +0.4        comb_data[10]
tdq_slice    slice strip  typical  594    +0.5        +0.7         +0.0       +0.3        disp_data[53]
tdq_slice    slice strip  fast     594    +0.2        +0.5         +0.0       +0.2        cmd0_slot[3]
sumbing_tdq  AHB-Lite     slow     55     +0.0        +0.8         +0.1       +0.2        hresetn
sumbing_tdq  AHB-Lite     typical  55     +0.1        +0.2         +0.4       +0.3        ahb_htrans[1]
sumbing_tdq  AHB-Lite     fast     55     +0.1        +0.5         +0.1       +0.2        ahb_hrdata[0]
sumbing_tdq  combine      slow     1566   +0.1        +1.1         +0.0       +0.9        comb_in_valid
sumbing_tdq  combine      typical  1566   -0.1        +0.5         +0.1       +0.5        comb_in_data[444]
sumbing_tdq  combine      fast     1566   +0.0        +0.6         +0.0       +0.3        comb_out_ready
sumbing_tdq  core reset   slow     1      -0.0        +0.0         -          -           rst_n
sumbing_tdq  core reset   typical  1      -0.2        +0.2         -          -           rst_n
sumbing_tdq  core reset   fast     1      +0.0        -0.0         -          -           rst_n
sumbing_tdq  descriptors  slow     198    +0.0        +1.0         +0.0       +1.1        desc_weight[58]
sumbing_tdq  descriptors  typical  198    -0.1        +0.6         +0.1       +0.8        desc_ready
sumbing_tdq  descriptors  fast     198    +0.0        +0.6         +0.0       +0.4        desc_ready
sumbing_tdq  dispatch     slow     1027   +0.1        +1.2         +0.0       +0.9        disp_last
sumbing_tdq  dispatch     typical  1027   -0.1        +0.4         +0.1       +0.6        disp_data[10]
sumbing_tdq  dispatch     fast     1027   +0.0        +0.0         +0.0       +0.0        disp_last
sumbing_tdq  egress       slow     1108   +0.0        +1.1         +0.0       +1.0        egr0_ready
sumbing_tdq  egress       typical  1108   -0.1        +0.6         +0.1       +0.6        egr0_req_slot[2]
sumbing_tdq  egress       fast     1108   +0.0        +0.6         +0.0       +0.3        egr0_ready
sumbing_tdq  routing      slow     211    +0.0        +0.2         +0.0       +0.7        route_token[13]
sumbing_tdq  routing      typical  211    -0.2        +0.4         +0.1       +0.4        route_expert[43]
sumbing_tdq  routing      fast     211    +0.0        +0.5         +0.0       +0.1        route_expert[20]
sumbing_tdq  scan         slow     10     +2.3        +0.3         +0.2       +2.1        scan_in[2]
sumbing_tdq  scan         typical  10     +1.2        +0.4         +0.2       +1.0        scan_in[2]
sumbing_tdq  scan         fast     10     +0.8        +0.4         +0.2       +0.7        scan_in[2]
===========  ===========  =======  =====  ==========  ===========  =========  ==========  =================

Rev B's figures differ from rev A's by at most 0.1 ps. In OpenSTA, the sign-off's own timer,
every model of both revisions meets the tolerance in mode ``func`` too (worst optimism 2.1 ps),
and each model's scan ports meet it against the layout in mode ``shift``. With the SDC's driving
cells left on the inputs, which section 14.8 does not judge, the worst optimism is 7.8 ps, at the
slice's outputs in hold at SS, from the whole capacitance of its clock pin (section 4.8).
The fast model's late clock-to-output lies below the slow model's at every output, by
165.6 ps in the slice and 206.5 ps in the top at least.

4.10 Reading the package
------------------------

An integrator reads a package in the order below. Each step was read back in the release call of
release 1.4, from the package's files and the kit's libraries alone (``make readback``).

#. Check every file against ``MANIFEST.sha256``.
#. Read the kit's technology LEF, then ``sumbing_tdq.lef`` as a block. Its outline, its signal pins
   (name, direction, layer and shapes), its blockages over M1 to M9 everywhere but each pin's
   access (the pin's shape grown by its layer's minimum spacing) and its supply pins on the M9
   straps equal the top's final DEF and GDS. Rev B's LEF equals rev A's.
#. Place the block on the chip's floorplan with ``sumbing_tdq.pins.txt`` for the pin order, and
   join its supply pins from the bumps (section 5).
#. Read ``sumbing_tdq.<corner>.lib`` in the chip's timing, one corner a session, with the chip's
   own derates, and restate the reset's bound and the static ``scan_en`` of section 4.8 in the
   chip's SDC.
#. Merge ``sumbing_tdq.gds`` into the chip's GDS. It holds one top cell, ``sumbing_tdq``, with
   the slices' layout inside it and only layers that the kit defines. It references the kit's
   two SRAM macros, ``fakeram_256x64`` and ``fakeram7_64x21``, without defining them, because the
   kit ships them as LEF and Liberty only: the chip's GDS must supply their layout.
#. To time the block alone, as its sign-off did, source ``grade_1000.tcl`` or
   ``grade_1100.tcl``, read the kit's Liberty of one corner with the SRAMs' typical view, the
   slices' ``tdq_slice.<corner>.lib``, ``sumbing_tdq.v`` and ``sumbing_tdq.spef``, and then
   ``sumbing_tdq.<mode>.<corner>.sdc``. The slice is timed in the same way from its own files. In
   OpenSTA, the ``when`` condition of the clock gate's falling arc in the kit's sequential Liberty
   must be taken out, as the sign-off does, or every register behind a clock gate that
   ``scan_en`` holds open goes untimed in mode ``shift``. Each level's worst setup and hold then
   equal its sign-off's within 1 ps at both grades, in both modes, at every corner.
#. To time the top flat, read both netlists and the top's SPEF, and each slice's SPEF with
   ``read_spef -path u_sliceN``. The top's SDC does not derate the SRAMs, whose 10% derate
   (``tdq_slice.<mode>.<corner>.sdc``) must be added for a flat run.

5 Power
=======

The block has one supply (VDD) and one ground (VSS). Its M9 straps are its power pins: 2 um wide,
from y = 1.071 to 272.439 um, centred at x = 25.296 + 50k um for VDD (eleven) and x = 50.296 +
50k um for VSS (ten), from the block's lower left corner, with M8 and M9 forming the top's mesh. The LEF
gives them as the pins VDD and VSS on M9, each shape equal to the strap in the GDS. The chip joins
them from above only: its bumps stand on the straps in rows at y = 25, 75, 125, 175 and 225 um,
no more than 50 um apart on each rail, and no chip-level metal may cross the block at M9 or below,
since the LEF blocks every layer up to M9 outside the pins. The block's static drop budget of 3%
per rail (2.2% in the top and 0.8% in the slices) assumes those bumps (Specification, section 13).
The drop in the bumps and the package is the chip's own. The macros are taken at 3.0 mW for each
256x64 bank and 0.4 mW for each 64x21 scale macro, 99.2 mW for the block, and the block draws
273.1 mW at 1.0 GHz and 289.5 mW at 1.1 GHz on the sign-off workload (release 1.4's release call).

6 Scan
======

The block has five scan chains. Each stays in one clock domain, and chains 0 to 3 pass through the
eight slices before they take the top's flops. The chains are listed below. Their lengths and
inversion at RTL freeze are given in Specification, section 10.3. The scan shift check traces them
in each routed netlist and prints them as built.

======  ========  =========================================================
Chain   Clock     Path
======  ========  =========================================================
0 to 3  ``clk``   ``scan_in[c]``, ``u_slice0`` to ``u_slice7`` chain c, top
                  flops, ``scan_out[c]``
4       ``hclk``  ``scan_in[4]``, top ``hclk`` flops, ``scan_out[4]``
======  ========  =========================================================

To shift, keep ``rst_n`` and ``hresetn`` high, set ``scan_en`` to 1 and pulse ``clk`` and ``hclk``
at 10 ns or slower. ``scan_en`` holds every clock gate open. Present ``scan_in`` and take
``scan_out`` with the shift-mode budgets of section 2 against the rising edge of the chain's clock.
To capture, set ``scan_en`` to 0 for one pulse. The ASAP7 scan flop has only an inverted output, so
patterns must follow the inversion parity of each chain.

7 Obligations of the NI and the scheduler
=========================================

The design relies on the rules below. Each is specified in the Interface section named.

- Every stream keeps valid and its payload until the transfer, and valid never waits for ready
  (Interface, section 1.1).
- Tokens are 1 to 64 blocks, and ``disp_last`` marks beat 1 of a token's last block (section 2).
- The scheduler sends one routing beat per token in token order, and sets ``route_first`` at a batch
  start (section 3). It must take descriptors in the end, because while they wait routing and the
  first beats of new tokens wait too.
- The NI reads only slots of tokens whose descriptor it has taken and that it has not yet released.
  It puts ``release`` on exactly one request per token, the last, and presents it only after every
  other request of that token has been accepted on either port. It releases every token in the end
  (section 5.3).
- The NI takes egress beats and combine results in the end. A stalled egress port can hold releases,
  and through them the store and dispatch.
- Combine contributions come back to back, two beats each, with ``comb_in_last`` on the second beat
  of a block's last contribution (section 6).
- After ``rst_n`` the NI and the scheduler drop every outstanding token, request and beat (section
  7.2).

8 Revisions A and B
===================

Both revisions ship, because rev B awaits the NI owner's approval. They have the same ports, pin
order, outline, power grid and timing budgets, and differ only in the grant logic of the bank
arbiter and the input of the write queue's hold register inside ``tdq_slice``. The difference as the
NI sees it is given below.

=====================================  =======================  ==============================================
Item                                   Rev A                    Rev B
=====================================  =======================  ==============================================
Write against egress read on one bank  the write wins           while more than 384 slots are stored the read
                                                                wins, unless the slice's write queue is full
Dispatch while the store is high       as below three quarters  held for one beat for each cycle in which a
                                                                write loses its bank
Egress while the store is high         reads wait for writes    reads wait only while a write queue is full
Store latency while the store is high  13 edges, since writes   no bound of its own, a write waits while reads
                                       never wait               of either port keep its bank busy
Views                                  rev A set                rev B set, same pins and outline
=====================================  =======================  ==============================================

The port protocol, the data and every rule of the Interface are the same in both. An NI that works
with rev A works with rev B, and rev B only changes when egress beats, descriptors and dispatch
holds happen while the store is more than three quarters full. In rev B an NI whose reads keep
meeting a write's bank delays the descriptors of new tokens until its reads move on, but it cannot
deadlock the block, because every read ends.

8.1 Masks of a rev-B respin
---------------------------

Rev B is built as a metal-only change of rev A. Every cell of rev A, fill included, keeps its master
and place at both levels, and rev B rewires spare cells that the rev-A slice carries
(Specification, section 16.1). The GDS layers that differ between the two revisions are read from
a comparison of their GDS files (``make gds-layers``, which fails where any other layer or any cell
other than a via differs) and are listed below.

===========  ==========================================  ==============================================
Level        Layers that differ                          Layers equal
===========  ==========================================  ==============================================
tdq_slice    M1 to M6 and V1 to V5 (GDS 19, 20, 21, 25,  every other layer of the slice's GDS, the base
             30, 35, 40, 45, 50, 55, 60, datatype 0)     layers up to V0 and the pin datatypes among them
sumbing_tdq  the same, all inside the slices             the top's own shapes on every layer
===========  ==========================================  ==============================================

A respin from rev A to rev B therefore changes the metal and via masks from M1 to M6. The base
layers, and with them the cells and the fill, stay as in rev A.
