Own checks 1
============

1 Run
-----

The project's own sign-off checks were run for the first time with
``make own-checks`` on the databases that existed, which were the routed
slice (``10_final``) and the placed top (``5_detail_place``). The scan and
target checks were run a second time on the placed slice by naming its
netlist and database on the command line::

  make own-checks TOP_RTL="..."
  make check-scan-slice check-scan-top check-targets-slice check-targets-design \
    SCAN_SLICE_NETLIST=build/flow/tdq_slice/5_detail_place.v \
    SLICE_CHECK_DB=build/flow/tdq_slice/5_detail_place.odb

All eight checks took 10 s together.

2 Results
---------

The figures of each check are given below for the placed and the routed
slice. The top was placed in both columns, and its scan run used the slice
netlist of the same column.

+--------------------------------+--------------------------------+--------------------------------+
| Check                          | Placed slice                   | Routed slice                   |
+================================+================================+================================+
| Scan shift, slice              | PASS, 4 chains of 1,416 flops, | PASS, the same chains          |
|                                | not inverting, 256 bits each   |                                |
+--------------------------------+--------------------------------+--------------------------------+
| Scan shift, top                | PASS, chains 0 to 3 of 13,556, | PASS, the same chains          |
|                                | 13,559 (inverting), 13,558 and |                                |
|                                | 13,556 flops through           |                                |
|                                | ``u_slice0`` to ``u_slice7``,  |                                |
|                                | chain 4 of 234 flops on hclk   |                                |
+--------------------------------+--------------------------------+--------------------------------+
| Control outputs after reset    | FAIL, 294 unknown samples of   | (RTL, the same run)            |
|                                | 121 x 15                       |                                |
+--------------------------------+--------------------------------+--------------------------------+
| Starting utilization           | PASS, 51.98 %                  | PASS, 51.98 %                  |
+--------------------------------+--------------------------------+--------------------------------+
| Final utilization of the slice | PASS, 53.37 %                  | PASS, 54.56 %                  |
+--------------------------------+--------------------------------+--------------------------------+
| SLVT share, slice              | PASS, 15.92 %                  | PASS, 19.36 %                  |
+--------------------------------+--------------------------------+--------------------------------+
| SLVT share, top                | PASS, 0.65 %                   | PASS, 0.65 %                   |
+--------------------------------+--------------------------------+--------------------------------+
| SLVT share, whole design       | PASS, 13.61 %                  | PASS, 16.66 %                  |
+--------------------------------+--------------------------------+--------------------------------+
| Placed cells, whole design     | PASS, 206,686, -17.3 %         | PASS, 216,630, -13.3 %         |
+--------------------------------+--------------------------------+--------------------------------+
| Channels between slices        | PASS, 11.99 um each            | PASS, 11.99 um each            |
+--------------------------------+--------------------------------+--------------------------------+
| Pin order, slice and top       | PASS, 604 and 4,211 pins       | PASS, 604 and 4,211 pins       |
+--------------------------------+--------------------------------+--------------------------------+
| IR drop of slice and top       | FAIL, no sign-off report       | FAIL, no sign-off report       |
+--------------------------------+--------------------------------+--------------------------------+
| Flat timing                    | FAIL, no routed top and no     | FAIL, the same                 |
|                                | extracted parasitics           |                                |
+--------------------------------+--------------------------------+--------------------------------+

3 Cause and fix
---------------

Four of the fifteen control outputs are unknown from the first cycle after
reset until their stream first carries a transfer::

  CONTROLS desc_last unknown at cycle 1 after reset
  CONTROLS egr0_last unknown at cycle 1 after reset
  CONTROLS egr1_last unknown at cycle 1 after reset
  CONTROLS comb_out_last unknown at cycle 1 after reset
  CONTROLS 15 outputs, 121 samples after reset, 294 unknown

Each comes from a data register without reset. ``desc_last`` is
``desc_last_q`` of ``tdq_descriptor``, loaded behind the descriptor's clock
gate, and the three others are side bits of the two-entry output stages of
egress and combine. The runs from random start states agree. The first
matches every known output of the four-state run, and the second differs
from the first in all 121 samples, in ``desc_last``, ``egr1_last`` and
``comb_out_last`` (``egr0_last`` happened to start equal). The other eleven
outputs are known in every sample and equal in all three runs.

The sumbing-tdq Specification, section 10.2, lets datapath registers go
without reset, and these four flags were built as data. A flag that a port
shows is held to the rule for control outputs, so the fix that follows is a
synchronous reset on the four registers in the RTL.

4 Faults planted
----------------

Each check was run once on a faulty input, made in ``build/checks/bad``,
and failed as listed below.

+--------------------------------+---------------------------------------------+------------------------------------------------+
| Check                          | Faulty input                                | Output                                         |
+================================+=============================================+================================================+
| Scan shift, slice              | Routed netlist with ``SE`` of one flop of   | ``SCAN chain 3: ... 124 wrong, first at bit    |
|                                | chain 3 tied low                            | 0``, ``SCAN CHECK FAIL``                       |
+--------------------------------+---------------------------------------------+------------------------------------------------+
| Scan shift, top                | Top netlist with the chain links of         | ``chain 0 of sumbing_tdq runs through u_slice0 |
|                                | ``u_slice2`` and ``u_slice3`` exchanged     | u_slice1 u_slice3 u_slice2 ...``               |
+--------------------------------+---------------------------------------------+------------------------------------------------+
| Scan shift, top                | Chain table with chain 1 not inverting and  | ``chain 1 ... 256 wrong``, ``chain 2 ... 125   |
|                                | chain 2 one flop short                      | wrong``                                        |
+--------------------------------+---------------------------------------------+------------------------------------------------+
| Control outputs                | The RTL as it stands                        | ``CONTROLS CHECK FAIL: 2 of 3 runs``           |
+--------------------------------+---------------------------------------------+------------------------------------------------+
| Starting utilization           | Placed database in place of the floorplan   | ``starting utilization 53.37 % ... the target  |
|                                |                                             | is 52.0 +- 0.5 %``                             |
+--------------------------------+---------------------------------------------+------------------------------------------------+
| Pin order                      | Slice pin file with the ``egr0_data`` and   | ``egr0_data[0] at 12.213 um lies west of       |
|                                | ``egr1_data`` lines exchanged               | egr1_data[63] at 23.052 um``                   |
+--------------------------------+---------------------------------------------+------------------------------------------------+
| Channels, SLVT share of top    | Top database with ``u_slice7`` moved 2 um   | ``u_slice6 to u_slice7 13.99 um``, ``SLVT      |
| and of the whole design        | east and every cell made SLVT               | share 100.00 %``, whole design ``30.98 %``     |
+--------------------------------+---------------------------------------------+------------------------------------------------+
| Placed cells                   | Slice figures of 40,000 cells               | ``placed cells 351,206 ... +40.5 %``           |
+--------------------------------+---------------------------------------------+------------------------------------------------+
| IR drop                        | Reports of 0.72 % and 2.41 % on VDD, and a  | ``slice 0.720 % + top 2.410 % = 3.130 %``, and |
|                                | report without an ir section                | ``has no ir section``                          |
+--------------------------------+---------------------------------------------+------------------------------------------------+
| Flat timing                    | No sign-off outputs of either level, then   | ``missing build/signoff/sumbing_tdq/layout/    |
|                                | the placed top with estimated parasitics    | final.v ...``, then setup and hold misses at   |
|                                | and the routed slice with the flow's own    | all four mode and corner pairs                 |
|                                | extraction                                  |                                                |
+--------------------------------+---------------------------------------------+------------------------------------------------+

The IR check passed on the same slice report with 2.05 % in the top
(2.77 % on VDD, 2.45 % on VSS).

5 Not checked
-------------

The IR split and flat timing have not run on real inputs, since neither
level has a whole sign-off run with an ir section and extracted
parasitics. The flat timing run on estimated parasitics took 15 to 19 s and
1.4 GB a mode and corner, and only showed that the script reads the
netlists, the slice parasitics by instance path and both modes. Its slacks
have no meaning, because the top has no clock tree. The scan shift runs at
zero delay with both scan clocks in phase, so it proves the chains'
connections and the shift mode, not their timing. The control check drives
one token, one combine block and five AHB-Lite transfers, and says nothing
about outputs that only other traffic reaches.
