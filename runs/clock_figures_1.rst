Clock figures 1
===============

1 Run
-----

The own checks ``make clock-figures`` and ``make hold-cells`` were run on the
routed databases of both revisions, and ``make clock-figures-revb`` and
``make hold-cells-revb`` on those of rev B. Each level and mode is one session
of the layout tool on four threads, with the kit's libraries and the slice's
timing models at the slow and fast corners as the flow reads them, the
level's constraints of the mode and its extracted parasitics at both corners.
A latency is the midway point between the early and the late arrival of the
rising edge, which with the symmetric 5% derates is the latency without
them. The four sessions of one revision took 11 s, and the hold cells 6 s.

Only flops count as registers. The SRAMs, the clock gates and, at the top,
the slices' timing models are left out. A port register is a register whose
data pin an input port reaches, or which reaches an output port, through
logic alone. The clocks, ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``,
``hresetn`` and the slice's ``slice_id`` (tied at the top) name no port
register, since none of them carries a bus budget.

2 Clock figures
---------------

The figures of rev A are given below in ps. Both modes gave the same
figures to 0.1 ps, because neither the case analysis on ``scan_en`` nor the
shift period changes a clock arrival. The skew is the greatest less the least
port register latency, and "off mean" the farthest a port register lies from
the mean of all registers.

=============  =====  ======  =========  =====================  =========  =====  ========  ===================
Level          Clock  Corner  Registers  Least, mean, greatest  Port regs  Skew   Off mean  Slice clock pins
=============  =====  ======  =========  =====================  =========  =====  ========  ===================
tdq_slice      clk    slow    5,664      243.2, 260.0, 272.6    2,168      25.7   13.7
tdq_slice      clk    fast    5,664      148.7, 164.0, 173.7    2,168      20.3   12.4
sumbing_tdq    clk    slow    8,919      467.6, 480.5, 494.4    4,547      24.8   12.9      231.3 to 243.8
sumbing_tdq    clk    fast    8,919      282.7, 294.2, 306.8    4,547      23.3   11.9      145.5 to 160.5
sumbing_tdq    hclk   slow    234        159.6, 160.7, 163.0    45         3.1    2.3
sumbing_tdq    hclk   fast    234        90.2, 92.3, 95.9       45         5.7    3.6
=============  =====  ======  =========  =====================  =========  =====  ========  ===================

The eight slice clock pins spread over 12.5 ps at the slow corner and
14.9 ps at the fast. Rev B differs only in the slice, which holds one more
register and one more port register (5,665 and 2,169). Its greatest latency
at the fast corner is 174.2 ps and its port register skew 22.6 ps there
(25.8 ps slow). The top of rev B is within 0.1 ps of rev A in every figure.

The lines of the top's functional session of rev A were::

  sumbing_tdq func: 1864 inputs and 2332 outputs with a budget
  sumbing_tdq func slow: slice clock pins 242.3 243.8 234.1 231.3 233.3 232.2 243.2 241.5 ps
  sumbing_tdq func fast: slice clock pins 160.5 158.0 148.0 146.2 151.1 145.5 156.2 158.5 ps
  CLOCK FIGURES PASS: sumbing_tdq func

3 Hold cells of the top
-----------------------

The top holds 12,105 hold cells. Hold repair names its cells ``hold<n>``
(8,085, of which 35 are BUFx2 and the rest the kit's HB cells). The other
4,020 HB cells are 3,853 port buffers, 149 rebuffers and 18 slew buffers,
which take HB1 (one port buffer HB2) because the top frees the HB cells for
its whole flow. Each cell's chain was followed through buffers and inverters
to its sinks and back to its source, and the worst eight hold paths of every
sink were timed at both corners. The slack without a cell is estimated by taking the named cells'
delay off each of those paths.

The named cells on the input ports (3,627) are needed. At the fast corner
the input port registers' late clock arrival lies 41.7 ps after the budget
reference's early arrival on average (54.5 ps at worst), and only 0.8 ps of
that is skew, the rest being OCV spread over the whole latency, for which an
input delay gets no common-path credit. The cells on the hclk paths (623)
follow from the 75 ps hold uncertainty of ``hclk``.

About 3,000 named cells look surplus at the extracted parasitics: 1,688 on
output paths (worst estimated slack without them +4.6 ps at the fast corner),
1,289 on slice-to-top paths (+15.8 ps fast, +21.2 ps slow), and those of
953 of the 954 top register endpoints on ``clk``. Hold repair added 3,977
named cells on the placement parasitics and 4,108 more on the global routes.
Those routes put the top's registers about 55 ps later at the fast corner
than the extracted database does (335.9 and 385.3 ps early and late on the
worst register hold path of the global routing report, against 278.2 and
320.5 ps at the final stage). The surplus cells were not traced to a stage,
and none was removed.

4 Check of the check
--------------------

Each script was run once on a bad input and failed as it should. A missing
top database gave::

  FAIL  none func: missing .../none/10_final.odb, .../none/10_final.spef
  CLOCK FIGURES FAIL: inputs of none
  CLOCK FIGURES FAIL: 2 of 4 level and mode pairs

A slice folder without its fast timing model gave::

  FAIL  sumbing_tdq func: libraries cannot be read, STA-1000
  CLOCK FIGURES FAIL: 2 of 4 level and mode pairs

A slice parasitics file cut short stopped the session with a syntax error
(STA-1670) and exit 1. The hold cells' script ended with 2 on a slice
figures file without a fast row (``FAIL  sumbing_tdq: no fast clk row``) and
on the missing top database.

5 Not checked
-------------

The typical corner was not measured, and neither were the SRAMs' and clock
gates' clock pins nor registers on the falling edge, of which there are
none (the script fails on one). The table gives midway latencies, so the
early and late extremes are left to the flow's latency report. The
sign-off's port skew figure (14.6 ps at SS) is taken over its own set of
registers, which was not traced, and is close to the "off mean" column.
The failure on a clock without registers was not exercised. The slack
without the hold cells is an estimate, with the wires left as routed, and
no cell was taken out to confirm it.
