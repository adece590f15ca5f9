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
                              typical and fast
``tdq_slice.v``               routed netlist with the  ``route-slice``,    ``signoff/tdq_slice.toml``,
                              scan chains              ``eco-revb-slice``  ``signoff/tdq_slice_revb.toml``
``tdq_slice.spef``            extracted parasitics     ``route-slice``,    none, each run extracts its own
                                                       ``eco-revb-slice``
``tdq_slice.<mode>.sdc``      constraints of the       ``handoff-rev-a``,  ``signoff/tdq_slice.toml``,
                              ``func`` and ``shift``   ``handoff-rev-b``   ``signoff/tdq_slice_revb.toml``
                              modes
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
                              typical and fast
``sumbing_tdq.v``             routed netlist,          ``route-top``,      ``signoff/sumbing_tdq.toml``,
                              instantiating            ``eco-revb-top``    ``signoff/sumbing_tdq_revb.toml``
                              ``tdq_slice``
``sumbing_tdq.spef``          extracted parasitics     ``route-top``,      none, each run extracts its own
                                                       ``eco-revb-top``
``sumbing_tdq.<mode>.sdc``    constraints of the       ``handoff-rev-a``,  ``signoff/sumbing_tdq.toml``,
                              ``func`` and ``shift``   ``handoff-rev-b``   ``signoff/sumbing_tdq_revb.toml``
                              modes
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
same views (Specification, section 14.7).

The views of release 1.0 in both packages were built by the release run ``release_1_0``, in which
the four configurations named above gave SIGNOFF PASS. The sign-off runs read each level's routed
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
The sign-off runs extract their own parasitics, and they too have a single set for this kit, which
they use at every corner.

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
Slice GDS          95 gates, one flop and one port buffer added in free sites, 47 gates removed,
                   8 cells added or resized by repair, and two rev-A cells moved
Slice netlist      the same change
Top GDS            the rev-B slices merged in, four cells added or resized and nine nets
                   routed again
Top netlist        the same logic, four cells added or resized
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
512 block slots), and holds dispatch while the write waits. Section 8 gives the behaviour at the
ports. Rev B may be integrated only after the network interface owner has approved the change.
Until then rev A is the revision to integrate. Because both revisions share the ports, pin order,
outline, power pins and constraints, the choice changes neither the floorplan nor the chip-level
budgets, and one package can replace the other late.

5 Power
=======

The block has one supply (VDD) and one ground (VSS). Its M9 straps are its power pins, and M8 and M9
form the top's mesh. The chip's bump array must reach every rail on those straps with bumps no more
than 50 um apart over the whole block, at the strap and row positions of Specification, section 13,
because the block's static drop budget of 3% per rail (2.2% in the top and 0.8% in the slices)
assumes it. The drop in the bumps and the package is the chip's own. The macros are taken at 3.0 mW
for each 256x64 bank and 0.4 mW for each 64x21 scale macro, 99.2 mW for the block. The standard-cell
power of the workload is to be set with the first routed block.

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
arbiter inside ``tdq_slice``. The difference as the NI sees it is given below.

=====================================  =======================  ==============================================
Item                                   Rev A                    Rev B
=====================================  =======================  ==============================================
Write against egress read on one bank  the write wins           while more than 384 slots are stored the read
                                                                wins, unless the slice's write queue is full
Dispatch while the store is high       as below three quarters  held for about a dozen cycles after each write
                                                                that loses its bank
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
