================================
sumbing-tdq Release 1.0
================================

Release 1.0 of sumbing-tdq is the MoE token dispatch quantizer and combine engine of one
scale-up port group, hardened in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C. It is handed to chip
integration in two revisions of the slice ``tdq_slice`` and the top ``sumbing_tdq``, which contains
eight slices. Rev A is the design frozen at RTL freeze. Rev B changes the slice's bank arbiter so
that an egress read wins a bank conflict while the store is over three quarters full, and holds
dispatch for that beat. Both revisions have the same pins and outline, and the integrator may
place either one. The release run is ``make signoff`` on a clean checkout of commit ace5e17,
recorded as the second call of run ``release_1_0``.

1 Contents
==========

Each revision is a package that ``make handoff`` builds from the routed databases. Its files are
listed below. Integration Notes, section 4, gives the make target that builds each file and the
sign-off run that covers it.

============================  ===========================================================
File                          Content
============================  ===========================================================
``sumbing_tdq.gds``           top layout with the eight slices merged, no date stamps
``sumbing_tdq.lef``           top abstract, 539.73 x 273.51 um
``sumbing_tdq.<corner>.lib``  top timing model at the slow, typical and fast corners
``sumbing_tdq.v``             routed top netlist, instantiating ``tdq_slice``
``sumbing_tdq.spef``          extracted top parasitics
``sumbing_tdq.<mode>.sdc``    top constraints of the ``func`` and ``shift`` modes
``sumbing_tdq.pins.txt``      pin order along the south and west edges
``tdq_slice.*``               the same views of the slice, 54.054 x 246.24 um, for flat
                              timing and later ECOs
``MANIFEST.sha256``           SHA-256 sums of the files above
============================  ===========================================================

The sums of the release run's packages are given in the run record. A rebuild of the same commit
gives the same GDS bytes and therefore the same sums.

2 Targets and results
=====================

The targets of the specification are listed below with the figures of the release run. Timing is
the sign-off command's worst slack over both modes with extracted parasitics and 5% OCV, setup at
the slow corner and hold at the fast corner. Figures that rest on the typical-only SRAM models are
estimates (section 4).

==================================  ==========================  ==============================================
Target                              Limit                       Release run
==================================  ==========================  ==============================================
Core clock at SS, 0.63 V, 100 C,    setup and hold slack >= 0   setup +12.2 ps slice, +45.3 ps top (rev B
5% OCV, 30 ps setup and 8 ps hold                               +12.2, +26.5), hold at FF +8.5 ps slice,
uncertainty, 1.0 GHz                                            +7.7 ps top (rev B +7.9, +7.7)
Flat timing across both levels      slack >= 0                  setup +10.5 ps, hold +7.7 ps, both revisions
Fabric clock, 400 MHz, 75 ps        slack >= 0                  met within the top's figures
Modes                               functional, scan shift at   both timed at both corners
                                    100 MHz
Port budgets                        400 ps south buses, 500 ps  met at the top's port registers
                                    routing and descriptors,
                                    1.25 ns AHB-Lite
SLVT share                          at most 28% of cells        14.98% slice, 1.89% top, 12.62% in all (rev B
                                                                15.01%, 1.90%, 12.65%)
Starting utilization of the slice   52%                         51.98%
Outline                             about 2:1, frozen           539.73 x 273.51 um (1.97:1), slice 54.054 x
                                                                246.24 um
Channels between slices             at most 12 um               11.90 um
Layers                              slice M1 to M6, top M1 to   as limited, power on M8 and M9
                                    M7
Static IR drop, each rail           3% for both levels          VDD 1.726%, VSS 1.754% with the slice fed at
                                                                the top's vias
Store latency without contention    at most 14 cycles           13 cycles
Dispatch, two-rank tokens           one block in 2 cycles       2.000 cycles a block
Placed cells                        about 250,000               223,392 (rev B 223,584)
SRAM macros                         40                          40
ECO size in the slice               under 1% added or moved,    77 cells (0.336%), 68 gates and 1 flop added,
                                    40 to 80 gates, two flops   on an existing clock leaf and scan chain
DRC, router markers, LVS            none, clean                 none, clean (section 4)
Mutants caught, all and control     26 of 30, 14 of 20          slice 30 and 19, top 27 and 19 (section 4)
Line and branch coverage            90%                         97.7% and 95.6% slice, 99.0% and 98.0% top
==================================  ==========================  ==============================================

3 Revisions
===========

Rev B differs from rev A only inside the slice. The ECO script on the routed rev A slice added 68
gates, one flop (``store_high``, on an existing clock leaf of the bank arbiter and in an existing
scan chain) and one port buffer, removed 46 gates and resized 7 cells, one of which also moved. Macros, power grid, clock
tree and all other placement stayed as they were. The top's netlist is unchanged, and its ECO
resized 2 cells on paths that failed with the rev B slice views. The routed rev B slice is proved
equal to the patched RTL.

The functional difference is given in Specification, section 6.2. In rev B a write that loses its
bank while the store is high can wait for as long as both egress ports keep that bank busy, so rev
B has no store latency bound of its own. The bench's longest write wait in its own run was 100
cycles. The choice between revisions rests with the network interface, and Integration Notes,
section 4, says how the integrator selects a package.

4 Open items and known limits
=============================

The items below are open in release 1.0 or limit what its figures mean. None of them fails a
sign-off check.

- The sign-off DRC draws 36 of the slice's 150 windows and 303 of the top's 1,512. Markers in the
  10 (slice) and 17 (top) rules that stock blocks of the kit break too are not judged. The other
  windows were not checked.
- The kit has no LVS deck. LVS traces the GDS's metal and vias to the cells' pins and extracts no
  device, and the SRAMs are taken as their LEF pins.
- The SRAM models are typical only and are derated by 10% at every corner. Timing through the
  banks and the scale macros, their power (3.0 mW and 0.4 mW) and the IR drop are estimates
  (Integration Notes, section 4.4).
- A combine block with a single contribution passes at about half rate, because a slice's output
  buffer holds four beats (Specification, section 8.2).
- The top holds 12,105 hold cells, 8,085 of them inserted by hold repair. Those on the input port
  registers follow from the 5% derates against the port budgets. About 3,000 on output,
  slice-to-top and register paths look surplus after extraction, and clocking the input port
  registers one buffer earlier would save about 950 (Specification, section 14.6). Neither change
  was made, since both move the frozen layout.
- The Murphi models of the store were written alongside its RTL and not before it.
- Five mutants survive within the bars, one in the slice draw and four in the top draw. None can
  change what the ports show under the inputs that the Interface allows: the rev A write queue
  never stores a word, a slot register loads a value equal to the one it holds, a crossing takes
  the same CTRL word again, and two clock gates open early on queue entries that cannot hold a
  live word at that time. The reasons are given in run ``release_1_0``, section 8. The sign-off command's
  proof did not settle them at this size, so they stay survivors.
- Rev B's [frozen] table names the 46 removed rev A gates one by one, so it holds only while rev A
  is rebuilt with the same gate names, as the release run did.
- The hand-off SPEF is the kit's single extraction model and serves all three corners.
- The north 40 um of each slice holds no logic, because the placer packs the combine cells below
  about 205 um.

5 Not run
=========

The checks below were not run for release 1.0.

- DRC on the windows that the sign-off command did not draw, and LVS with devices.
- Timing with slow or fast SRAM models, which the kit does not have.
- Any run that reads the top's hand-off LEF or Liberty back, such as a chip-level placement.
- The Murphi models (``make model``), which run outside ``make signoff`` and were not run for the
  release.
- A gate-level simulation with delays. The sign-off command's gate-level runs use no cell delays.
