Slice placement 1
=================

1 Run
-----

The slice was synthesized from the full RTL (19,729 cells) and taken through
floorplan, power grid, scan swap, global placement with chain stitching and
detailed placement. The whole flow and the equivalence check took 24 s on four
threads.

2 Results
---------

The figures at detailed placement are given below.

========================================  ==================================
Figure                                    Value
========================================  ==================================
Die                                       54.05 x 246.24 um
Core                                      51.46 x 244.08 um
Utilization, cells, taps and macros       53.8 %
South band, store channel, combine band   52 %, 49 %, 34 % full
Scan chains                               4 x 1,416 flops
Setup WNS, TNS                            -4.6 ps, -9.2 ps
Hold (ideal clock)                        +4.3 ps
Global route overflow                     3 gcell edges, all with free tracks
Equivalence with the RTL                  proved (scan_en = 0)
========================================  ==================================

The worst path is the combine adder's last stage into the lane accumulator
register, 26 cells of logic with under 20 fF on any net, so it is set by the
RTL and not by placement::

  u_combine.g_adder[7].u_adder.stage_big[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  135.4
  ...
  u_combine.g_beat[1].g_phase[0].g_lane[7].value[22]$_DFF_P_/D               950.9
  slack (VIOLATED)                                                            -4.6

The egress outputs are next, from the credit FIFO registers through the read
multiplexer, with 1 to 8 ps to spare against the slice's 400 ps share.

The placement picture shows the combine logic packed against the north edge of
the store band and the north third of the combine band empty, since the placer
keeps cells near the south pins at its target density of 62%. The remaining
overflow lies in the store channel at the boundary between the bank rows
(y of 78 to 80 um) and is small enough for the detailed router. No setting was
changed for it.

3 Changes made while reading earlier placements
-----------------------------------------------

Two earlier placements, one of them with the quantizer still missing from
the netlist, led to the two changes below.

+--------------------------------+----------------------------+--------------------------------+
| Finding                        | Before                     | After                          |
+================================+============================+================================+
| Outputs left without a buffer, | 295 outputs unbuffered,    | ``buffer_ports`` before        |
| where the sign-off electrical  | slowest slew 366 ps at     | repair: 216 input and 316      |
| check wants one at every       | ``exp_max[6]``             | output buffers, WNS from 0 to  |
| switching port                 |                            | +0.4 ps                        |
+--------------------------------+----------------------------+--------------------------------+
| Timing-driven placement        | ``SDFHx1_ASAP7_75t_R`` on  | layout takes the synthesis     |
| resized scan flops to RVT,     | the worst paths            | cell bars, and every flop      |
| outside the flop policy        |                            | stays LVT                      |
+--------------------------------+----------------------------+--------------------------------+

4 Not checked
-------------

Clock tree, routing, hold at the fast corner and the full sign-off run were not
run. Hold here rests on an ideal clock.
