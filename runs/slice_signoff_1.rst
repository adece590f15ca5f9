Slice sign-off 1
================

1 Run
-----

The routed slice was signed off twice with every check of the sign-off
command, the design description ``designs/tdq_slice.json`` and the top's
testbench at ``dut.u_slice3``. The whole flow from the floorplan to the GDS and
the views takes 96 s, and a whole sign-off run 16 minutes.

2 Cause and fix
---------------

The first run failed the electrical check on one port::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: scale_valid

Setup repair at placement had hung an OR2 on the ``scale_valid`` net beside
the port's buffer, and the later repairs kept it. The timing repair stage now
puts a new buffer in front of every input net with more than one load, and
the repairs after it leave every port net alone. The second run passed the
check. Its layout also came from a fresh placement, since the shared library
script had changed in between, so its timing differs too. The results of both
runs are given below.

+-----------------------------+------------------------+------------------------+
| Figure                      | Run 1                  | Run 2                  |
+=============================+========================+========================+
| Setup WNS, SS               | +19.7 ps               | +12.2 ps               |
+-----------------------------+------------------------+------------------------+
| Hold WNS, FF                | +8.9 ps                | +8.5 ps                |
+-----------------------------+------------------------+------------------------+
| Port buffers                | 1 port without         | all ports              |
+-----------------------------+------------------------+------------------------+
| Checks failed               | electrical, gatesim,   | gatesim, mutants       |
|                             | mutants, record        |                        |
+-----------------------------+------------------------+------------------------+

The figures of the second run are given below. Paths through the SRAMs rest
on their typical view, so their slack and the power are estimates.

========================================  ==========================================
Figure                                    Value
========================================  ==========================================
Die, utilization                          54.05 x 246.24 um, 54.8 %
Placed cells, cell area                   22,904, 3,941 um2
Setup WNS (SS, TT, FF)                    +12.2, +131.3, +171.9 ps
Hold WNS (SS, TT, FF)                     +24.8, +14.4, +8.5 ps
Clock latency (SS), skew, slew (TT)       255 ps, 29 ps, 41 ps
Port register skew                        14.6 ps
Router violations, DRC markers            0, 0 (15,233 in rules that stock blocks break)
Static drop                               0.49 % (3.4 mV), limit 0.8 %
Power on the workload                     37.7 mW, 26.7 mW of it in the SRAMs
Wire length, vias                         211,603 um, 264,400
SLVT share of cells                       15.0 %
========================================  ==========================================

3 Failed and unchecked
----------------------

Gate simulation fails on both netlists from seed1, seed3 and all ones at the
first clock edge, where the top's assertion ``buffer_level_range`` in
``tdq_output_stage.sv`` checks a random level while ``rst_n`` is high from
the random start. From seed2 all ten runs pass on both netlists. The mutant
draw catches 76.7 % against 85 %. Both need the RTL or the testbench. The
scan chains were not simulated here, and the slice's drop with the top's
actual feed points is in slice route 3.
