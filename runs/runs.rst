Runs
====

1 Runs
------

Each run of the flow that reached a stage is listed below, oldest first. Setup
and hold figures before the clock tree are taken at the slow corner with ideal
clocks and placement parasitics, so they are estimates. Overflow is the global
router's count of gcell edges over capacity after its repair passes, and area
is the die area with the share of it taken by cells and macros.

========================  ===========  ==================  ========  ========  =========  ========  =======  ==========================
Run                       Level        Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Area
========================  ===========  ==================  ========  ========  =========  ========  =======  ==========================
first_synthesis           tdq_slice    synthesis           -343      -89,952   not run    not run   not run  6,053 um2 cells and macros
first_synthesis           sumbing_tdq  synthesis           -627      -81,751   not run    not run   not run  3,842 um2 cells
slice_placement_1         tdq_slice    detailed placement  -4.6      -9.2      +4.3       3         not run  54.05 x 246.24 um, 53.8 %
top_placement_1 before    sumbing_tdq  detailed placement  -220.9    -416.8    -31.5      16,976    not run  540.38 x 273.51 um, 76 %
top_placement_1 after     sumbing_tdq  detailed placement  +43.1     0         -33.6      13        not run  540.38 x 273.51 um, 77 %
slice_placement_2 before  tdq_slice    detailed placement  -9.05     -30.5     +2.7       2         not run  54.05 x 246.24 um, 53.7 %
slice_placement_2 after   tdq_slice    detailed placement  +20.3     0         +13.7      5         not run  54.05 x 246.24 um, 53.8 %
slice_placement_2 top     sumbing_tdq  detailed placement  +88.8     0         -25.9      12        not run  540.38 x 273.51 um, 77 %
own_checks_1              tdq_slice    routing                                                               54.05 x 246.24 um, 54.6 %
own_checks_1              sumbing_tdq  detailed placement                                                    540.38 x 273.51 um, 76.5 %
========================  ===========  ==================  ========  ========  =========  ========  =======  ==========================

Synthesis slacks come from the synthesis tool's report with ideal wires and no
repair. The top's placements time the slices by models of the placed
slice, so their figures are estimates. The records of the runs are in
``first_synthesis.rst``, ``slice_placement_1.rst``, ``top_placement_1.rst``,
``slice_placement_2.rst`` and ``flow_stops.rst``.
