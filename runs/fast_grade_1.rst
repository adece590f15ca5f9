Fast grade, first layout
========================

1 Aim
-----

This record gives the runs that closed release 1.3's layouts at 1.1 GHz, in order, failed ones
too, each with what it decided. The reasons come from the gap run (``gap_run_1``). All layout runs
are on the working build at four threads, eight for detailed routing, with the flow at the 1.1 GHz
grade (``flow/grades.mk``); the figures of the flow are its own final timing at SS and FF, those of
sign-off the sign-off command's (1.6d).

2 Slice
-------

=====  ===================================================================  ==============================
Run    Change                                                               Result
=====  ===================================================================  ==============================
try 1  flow at 0.909 ns, slice budget 600 ps as at 1.0 GHz                  stopped in timing repair: the
                                                                            pool check found a spare
                                                                            SDFHx1 sized up to SDFHx2; the
                                                                            repair's own estimate was
                                                                            -66.6 ps, at ``egr0_data[12]``
                                                                            (a period of 1.105 ns with the
                                                                            600 ps budget)
try 2  slice budget 510 ps (section 14.2 of the specification); spare       flow +24.1 ps setup, +10.2 ps
       flops take dont_touch once the tree is built; pool gates SLVT        hold; sign-off ``parasitics``
                                                                            and ``slack`` at 0.909 ns:
                                                                            +31.1 ps, +9.9 ps, 36 of 36
                                                                            items
=====  ===================================================================  ==============================

Synthesis against 0.909 ns read -521 ps before layout, against -265 ps at 1.0 ns, and took more
SLVT cells: the accumulation class, the worst of the gap run (-53.2 ps, 96% logic), closed without a
change of the RTL, as did the egress read and port classes once the slice kept its 399 ps. The
slice's SLVT share rose from 21.18% to 27.64% of 24,533 placed cells (the pool's 324 SLVT gates
included), under the 28% bar.

3 Rev-B trial
-------------

``make revb-trial`` maps rev B onto the pool of the rev-A slice, routes it and times it at SS and
FF on extracted parasitics; it passes only with setup and hold at or above zero at both corners and
the pool count against the patch's need (``signoff/checks/pool_need.py``).

=====  ===================================================================  ==============================
Run    Change                                                               Result
=====  ===================================================================  ==============================
try 2  SLVT pool on the try-2 slice                                         setup -87.0 ps at SS, hold
                                                                            +10.2 ps at FF; 93 spares; the
                                                                            pool short of AOI21 (8 beside
                                                                            the arbiter for 5) and OR2x2
                                                                            (30 for 17), and one AND2x2
                                                                            taken from the south band, 100
                                                                            um away, on the worst path
                                                                            into ``u_write_queue.level[2]``
try 3  pool near share OR2x2 30 to 36, AOI21 8 to 12, AND2x2 58 to 50,      setup -304.1 ps: the reset
       INVx1 36 to 32 (new rev-A placement from global placement on);       register's output tapped
       patcher places each gate by the nearest pin of each input net        three times (37 fF, 478 ps of
                                                                            slew); the placement rule was
                                                                            taken back
try 4  the pool of try 3, the patcher as before                             setup -141.6 ps, on rev-A paths
                                                                            from the reset register, again
                                                                            tapped three times; the patch's
                                                                            own paths met
try 5  the patcher takes a gate's copy of a signal before a register's      REVB TRIAL PASS: setup +10.0
       own output                                                           ps at SS, hold +2.3 ps at FF;
                                                                            93 spares, 163 pins moved, 27
                                                                            rev-A gates unloaded; POOL
                                                                            NEED PASS
=====  ===================================================================  ==============================

Try 3's placement rule lets a gate sit by its own loads and join a far input at that input's
nearest pin; it moved the taps of the reset signal onto its register's output, so it was taken
back, and try 4 shows that the register taps alone cost 142 ps. A register's output pin drives its
rev-A loads through its buffer tree; the patch now joins that tree at a gate's output, which adds
its wire to one buffer's load instead of the register's.

4 Top
-----

=====  ===================================================================  ==============================
Run    Change                                                               Result
=====  ===================================================================  ==============================
try 4  the top rebuilt around the try-5 slice's views at 0.909 ns           flow +21.3 ps setup, +7.1 ps
                                                                            hold; sign-off PASS at both
                                                                            grades (+117.4 and +26.4 ps
                                                                            setup, +5.1 ps hold), but the
                                                                            own flat timing check failed
                                                                            at FF at both grades: -1.2 ps
                                                                            at ``egr0_data[75]``, 19
                                                                            egress data outputs negative
try 5  output ends get 14 ps of hold slack at FF in the hold recovery       one cell more; flat unchanged
                                                                            (-1.2 ps): the flow read every
                                                                            such end above 14 ps
try 6  the same at 50 ps                                                    3,501 flat-margin cells (480
                                                                            before); not timed further
try 7  the same at 42 ps                                                    2,057 ends short in the flow,
                                                                            2,512 cells; flow +21.3 ps
                                                                            setup, +6.8 ps hold; flat
                                                                            timing PASS at both grades:
                                                                            hold +6.8 ps at SS, +5.1 ps at
                                                                            FF, setup +116.7 ps (1.0 GHz)
                                                                            and +25.7 ps (1.1 GHz)
=====  ===================================================================  ==============================

Flat timing counts the port budgets from the register nearest the mean of all flops, which flat
are mostly the slices': at FF that register (``u_slice6/u_store.command_slot[16]``, 335.7 ps) lies
about 30 ps later than the top's own reference (305.8 ps), so every output's hold requirement is
that much larger flat. In the top's sign-off 30 outputs read under 40 ps of hold at FF and 599
under 50; the flow, with both corners in one session, reads them lower still, so the margin that
closes the 30 takes about 2,000 outputs. The cells are HB1xp67 and HB2xp67 before each output's
port buffer. Rev B's top has no cell on a failing path and keeps rev A's layout byte for byte
(``make check-top-frozen``). The top's SLVT share is 4.70% of 38,393 placed cells (2.99% of 36,233
in release 1.2).

5 Own checks before the release call
------------------------------------

On the working build of the try-5 slice and the try-7 top, before the record runs of the tops had
ended: flat timing at both grades (above), the scan shift of both levels, the control outputs
after reset, the targets of both levels and of the design (slice SLVT 27.64% of 24,533 cells, top
4.70%, all levels 23.89% of 234,657 placed cells), the clock figures at both grades, the SRAM clock
pins at three corners and the hold cells by interface: every one passed.

6 Record runs
-------------

The whole sign-off runs with ``--record`` of the eight configurations on this layout wrote
``runs/signoff.csv``; their verdicts and figures are in section 3 of ``release_1_3.rst``.
