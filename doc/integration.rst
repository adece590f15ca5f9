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
``clk``      1.0 GHz, 30 ps setup and 8 ps hold uncertainty, 10 ns in
             scan shift. The block's insertion delay is in its
             Liberty views.
``hclk``     400 MHz, 75 ps uncertainty, 10 ns in scan shift.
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

Both levels are handed over in both revisions, built by make from a clean checkout as the README
describes. The views are listed below. A chip integrator needs only the top's views, which already
contain the slices. The slice views serve flat timing and the ECO.

=========  ===============  =============  =============================================================
View       ``sumbing_tdq``  ``tdq_slice``  Content
=========  ===============  =============  =============================================================
GDS        yes              yes            the top's GDS contains the merged slices and macros
LEF        yes              yes            abstract with pins, blockages and the power pins
Liberty    per corner       per corner     timing view of the routed block, written one corner at a time
Netlist    yes              yes            routed Verilog with the scan chains stitched
SPEF       per corner       per corner     extracted parasitics
SDC        func, shift      func, shift    constraints of the block in each mode
Scan list  yes              yes            chains in order with their lengths and inversion parity
=========  ===============  =============  =============================================================

The corners are listed below. The SRAM macros have typical Liberty only, so the block's figures that
rest on them are estimates.

=======  =======  ======  ===========  =================
Corner   Process  Supply  Temperature  Use
=======  =======  ======  ===========  =================
slow     SS       0.63 V  100 C        setup and hold
fast     FF       0.77 V  0 C          hold
typical  TT       0.70 V  25 C         power and IR drop
=======  =======  ======  ===========  =================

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
inversion at RTL freeze are given in Specification, section 10.3, and the scan list of each build
gives them as built.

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
patterns must follow the inversion parity in the scan list.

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
