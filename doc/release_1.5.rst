================================
sumbing-tdq Release 1.5
================================

Release 1.5 mends two faults of the design that the testbench did not measure, and two checks of
the top's flow that were eased or never run. The top is laid out again on the new RTL, rev B's
metal-only change is mapped again onto the rev-A slice's spares, and both revisions are signed off
at both grades. The rev-A slice's RTL, netlist and layout are release 1.4's, and its GDS keeps its
sum. Pins, bus order, outline and limits do not change.

1 Changes
=========

Dispatch rate of short tokens (Specification, sections 3.4, 5.1 and 7)
   The requirement holds dispatch to one block every two cycles for two-rank tokens of any size.
   Tokens of one and two blocks took 4.250 and 2.375 cycles a block. A one-beat routing buffer
   lets the descriptor engine take the next token at the edge that loads the last descriptor of
   the one before, the pending-token queue holds 16 tokens (STATUS pending field [8:4]), and each
   egress port tracks eight release requests. Every size now runs at 2.000, and the store latency
   stays 13 edges. The deeper queue exposed a fault in the token queue's commit index, which is
   mended with it (runs/dispatch_rate_1).

The workload run (Specification, section 15.3)
   ``+test=workload`` measures two-rank tokens of 1, 2, 3, 7, 56 and 64 blocks, and its figure
   ``dispatch_cycles_per_block`` is the worst size. The run is about 6,600 cycles long, where it
   was 2,555, and its activity gives every power figure, so the power figures of this release are
   not comparable with earlier ones.

Rev B's dispatch hold (Specification, sections 6.3 and 16)
   The requirement holds dispatch for the beat whose write loses its bank. Rev B held it for 12 to
   13 cycles at each read that met the write stream, because the hold followed the write queue's
   level. The rev-B patch now holds one beat for each cycle in which a write loses its bank, and
   the metal-only change wires 90 spares in place of 93. Release notes 1.0 to 1.4 say that rev B
   holds dispatch for that beat; rev B as built in those releases held it for the dozen cycles.

The top's flow
   Detailed routing of the top starts only with setup on the global routes within 10 ps of met, as
   in the slice, in place of 250 ps for an rst_n bound that has been met since its input delay
   counts from the ideal clock. The top's floorplan check runs in ``make signoff`` once the top is
   routed.

Own checks' listed miss
   The own checks' miss ``package_flat`` stands in ``signoff/pending`` with its figure, among the
   sign-off's open items, and the package timing check reads its bound there.

2 Results
=========

The figures come from the sign-off runs in a build begun empty, on the files of commit 027e8aa,
written to ``runs/signoff.csv``, and from the other steps of ``make signoff`` run by make in the
same build (run record ``release_1_5``). The release call, ``make signoff`` under the release
bars on a clean clone of commit d34646a with an empty build folder, passed its 26 steps in 150
minutes with the same figures (run record ``release_1_5``, section 5).

The sign-off of each configuration is given below.

=====================  =======  ===========  ==========  =========  ==========  ======
Configuration          Verdict  Period (ns)  Setup (ps)  Hold (ps)  Power (mW)  IR (%)
=====================  =======  ===========  ==========  =========  ==========  ======
tdq_slice                 PASS        1.000       +59.5       +3.9       29.99    0.47
tdq_slice_1100            PASS        0.909       +26.1       +3.9       31.65    0.51
sumbing_tdq               PASS        1.000      +118.7       +6.0      254.76    1.15
sumbing_tdq_1100          PASS        0.909       +27.7       +6.0      269.50    1.24
tdq_slice_revb            PASS        1.000       +59.4       +3.9       30.03    0.47
tdq_slice_revb_1100       PASS        0.909       +26.1       +3.9       31.69    0.51
sumbing_tdq_revb          OPEN        1.000      +118.7       +6.0      255.04    1.15
sumbing_tdq_revb_1100     OPEN        0.909       +27.7       +6.0      269.81    1.24
=====================  =======  ===========  ==========  =========  ==========  ======

The rev-B tops are open on the frozen check alone, the sign-off's fault of release 1.2 on, since
the rev-B top's own layout equals rev A's; ``make check-top-frozen`` stands in and passed. Every
other item of the eight runs passed. The rev-A slice's timing is release 1.4's. The top's setup
and hold are within 0.9 ps of release 1.4's, with 41,891 placed cells (38,393 before), of them
10,115 hold cells.

Own checks of both revisions at both grades passed: flat timing of both levels (setup +116.6 and
+25.6 ps, hold +7.6 ps at SS and +5.1 ps at FF), the IR sums at the slice's real feed (1.42% and
1.52% on VDD, 1.51% and 1.64% on VSS), the placed cells of the design (238,155, 4.7% under the
planned 250,000) and its SLVT share (23.45%). The rev-B trial met setup by 15.2 ps and hold by 2.2
ps at 0.909 ns, and the pool holds twice the patch's need of every master.

The read-back of both revisions' packages passed its seven checks. The models lie within 0.6 ps
(slice) and 2.3 ps (top, ``scan_in[2]``, setup at SS) of their layouts in the layout tool and
within 2.1 ps in OpenSTA, rev B within 0.1 ps of rev A; the top's LEF passed its 14 items in both
revisions; each level timed from its package alone equals its sign-off within 0.001 ps. The top
timed flat from the package gives the flat check's figures within 0.9 ps but func setup, up to
5.6 ps apart, which ``signoff/pending`` lists (9.9 ps in release 1.4).

3 Errata
========

Release notes 1.0 to 1.4 state that rev B holds dispatch for the beat whose write loses its bank.
Rev B as built in those releases held it for 12 to 13 cycles at each read that met the write
stream (section 1).

The bound on freeing a released token's slots, added to the Interface, section 5.3, in this
release, first counted from the edge that transfers the last beat that the release waits for. The
design takes releases one an edge, those of port 0 first and each port's in request order, so
with several releases ready together a release can be taken edges later, and its slots freed
later than that bound allowed. The Interface, section 5.3, and the Specification, section 4.2, now
state the order, and the bound counts from the edge at which the release is taken. The design
does not change.
