Gap run: release 1.2 at 1.1 GHz
================================

1 Aim
-----

Before any change for the 1.1 GHz grade, release 1.2's routed layouts were timed unchanged with
the fast grade's constraints: ``clk`` at 0.909 ns, ``hclk`` at 2.2725 ns, and every port budget
as at the 1.0 GHz grade (the slice's strip budget too, 600 ps). The failing endpoints are grouped
by path class; this record is the reason for each change of release 1.3 (section 14.7 of the
specification).

2 What was run
--------------

The working build of commit c43c2c6 held release 1.2's layouts: its GDS files equal release call
4's (slice ``be4fc030...``, top ``4084df91...``). On it the sign-off command (1.6d) ran the items
``parasitics``, ``slack`` and ``clocks`` of three configurations, at four threads each::

  signoff run signoff/tdq_slice_1100.toml      --only parasitics,slack,clocks -j 4 --out build/gap/tdq_slice_1100
  signoff run signoff/tdq_slice_revb_1100.toml --only parasitics,slack,clocks -j 4 --out build/gap/tdq_slice_revb_1100
  signoff run signoff/sumbing_tdq_1100.toml    --only parasitics,slack,clocks -j 4 --out build/gap/sumbing_tdq_1100

``tdq_slice_revb_1100`` times release 1.2's rev-B slice, which is the trial of rev B on rev A's
layout (82 LVT spares). The configurations were those of commit b7303c2 with the slice's budget
at 600 ps. The classes and the split of each class's worst path come from
``runs/gap_run.py``, which reads each run's ``timing/MODE/CORNER/sta.tsv`` (every mode and corner)
and reports each class's worst func/SS path again in sta with ``runs/gap_paths.tcl``::

  CLK_PERIOD_PS=909 SLICE_BUDGET_PS=600 python3 runs/gap_run.py \
    --run tdq_slice=build/gap/tdq_slice_1100:tdq_slice \
    --run tdq_slice_revb=build/gap/tdq_slice_revb_1100:tdq_slice --work build/gap/work

An endpoint falls into the first class whose rule matches its endpoint or startpoint: the rev-B
patch (the write queue, ``store_high``, spares), SRAM enables and clock gates (``ENA``, ``SE``,
``ce_in``, ``we_in``), accumulation (the combine's products, adders and accumulators), egress read,
exponent round trip, descriptor, combine distribution, port paths, the rest. Logic is the sum of
the worst path's cell arcs (clock-to-output included), wire the sum of its net arcs, and clock the
launch clock's arrival less the capture clock's (positive costs the path; n/a where a port ends or
starts the path). Hold met everywhere: the only failing endpoints are setup at func/SS.

3 Slice, rev A
--------------

Setup -53.2 ps at SS (482 of 11,748 endpoints), output setup -20.5 ps (147 of 316); hold +8.4 ps
at FF, unchanged by the period.

=============================  =====  ========  =========  =====  =====  =====  ======
Class                          Ends   Worst ps  Total ps   Logic  Wire   Clock  Cells
=============================  =====  ========  =========  =====  =====  =====  ======
SRAM enables and clock gates       2     -38.5      -66.7    68%    32%    n/a       4
accumulation                     478     -53.2   -9,652.6    96%     1%    +30      32
egress read                      130     -20.5     -805.5    88%    12%    n/a      11
port paths                        19      -4.8      -37.9    94%     6%    n/a       9
=============================  =====  ========  =========  =====  =====  =====  ======

- Accumulation: ``u_combine.g_adder[5].u_adder.stage_big[1]`` to
  ``u_combine.g_beat[1].g_phase[0].g_lane[5].value[22]``, the second cycle of the FP32 adder
  into its accumulator: 895 ps of logic over 32 cells, 6 ps of wire, launched 30 ps later than
  it is captured (the adder's stage gate and the accumulator's gate sit on different branches)::

    355.75 v u_combine.g_adder[5].u_adder.stage_big[1]$_DFF_P_/QN (SDFHx1)
    390.30 v _27929_/Y (OA22x2_SL)     ...  755.13 v _27965_/Y (MAJx2_SL)
    796.95 ^ _27967_/Y (XOR2x2_SL)     832.33 ^ _27972_/Y (AND2x4_SL, 25 loads)
    875.12 ^ _28128_/Y (AO222x2_L)     900.11 ^ _28129_/Y (AND2x2_L)
   1147.70 v _28377_/Y (AO21x1_SL)    1178.29 v hold6089/Y (BUFx2_R)
   1178.31 v ...value[22]$_DFF_P_/D   required 1125.16, slack -53.15

  The path is logic: 23 of its 32 cells are already SLVT, seven are LVT or RVT, and a hold
  buffer sits on it. It was synthesized against a 1.0 ns clock.

- Egress read: ``u_store.g_egress[1].u_fifo.read_pointer[1]`` to ``egr1_data[22]``, the read
  multiplexer of an egress FIFO: 280 ps of logic over 11 cells (the launch register's 63 ps
  included), 37 ps of wire; it needs 333 ps from the mean clock arrival to the pin, and the
  600 ps strip budget leaves it 279.
- SRAM enables and clock gates: ``scale_valid`` to ``u_quantizer.u_read_gate.u_icg/ENA``, 72 ps
  of logic and 34 ps of wire after the 600 ps input budget.
- Port paths: ``u_combine.u_buffer.read_pointer[1]`` to ``comb_out_data[23]``, the combine
  buffer's read multiplexer, 267 ps of logic over 9 cells.

4 Rev-B trial on the rev-A slice
--------------------------------

Setup -61.8 ps at SS (513 endpoints); the classes of rev A as above, and the rev-B patch's own:

=============================  =====  ========  =========  =====  =====  =====  ======
Class                          Ends   Worst ps  Total ps   Logic  Wire   Clock  Cells
=============================  =====  ========  =========  =====  =====  =====  ======
rev-B patch                       30     -61.8     -582.2    95%     2%    +27      20
SRAM enables and clock gates       2     -37.2      -64.0    68%    32%    n/a       4
accumulation                     480     -53.1   -9,658.8    96%     1%    +30      32
egress read                      149     -22.2   -1,045.4    88%    12%    n/a      11
port paths                        30      -6.3      -75.4    94%     6%    n/a       9
=============================  =====  ========  =========  =====  =====  =====  ======

The rev-B class is the write queue's ``stored_valid`` into the banks' addresses (20 ends) and the
quantizer's ``word_bank`` into the write queue's head (10): 857 ps of logic over 20 cells, of
which nine LVT spares take 324 ps and two hold buffers at the SRAM's address 84 ps::

    358.9 v u_store.u_write_queue.stored_valid$_DFF_P_/QN (SDFHx2)
    606.4 v spare_NOR2x1_ASAP7_75t_L_143/A      first spare of nine
    929.9 ^ spare_OR2x2_ASAP7_75t_L_29/Y        last spare
   1136.7 v u_store.g_bank[1].u_sram.u_ram/addr_in[7], required 1074.9, slack -61.8

The rev-A endpoints that rev B changes were repaired with 150 ps of setup uncertainty in rev A's
flow (section 16 of the specification), so rev A's own timing shows none of this class.

5 Top
-----

The top's own paths met setup at 0.909 ns: worst +18.6 ps (``comb_out_ready`` into
``u_combine_dist``'s region clock gate), paths from a slice's pins +63.6 ps, paths into them
+53.1 ps, hold as at 1.0 GHz. One item failed: ``min_period/func/SS``, the slice view's minimum
period of 965.8 ps at every ``u_sliceN/clk``, which is the slice's own worst path (section 3)
carried in its timing view. No endpoint of the top failed, so ``gap_run.py`` found no class there.

6 Decisions
-----------

==============================  ==================================================================
Class                           Decision and reason
==============================  ==================================================================
accumulation                    Synthesis and repair at the grade's period first: the path is
                                logic, but synthesized against 1.0 ns with seven non-SLVT cells
                                and a hold buffer on it, and the slice uses 21.2% SLVT of 28%. The
                                RTL's adder would be restructured only if that missed.
egress read, port paths         The slice's strip budget at 1.1 GHz is 510 ps, so the slice keeps
                                its 399 ps of 1.0 GHz for its read multiplexers (which need 333);
                                the top showed +53.1 ps or more on every strip path at 0.909 ns
                                with release 1.2's slice views, so the cut falls on the strip.
SRAM enables and clock gates    The same budget gives the input paths 90 ps more.
rev-B patch                     SLVT spares of the patch's types beside the arbiter, not a
                                shallower cone: the cone is deep because rev A's constant
                                ``write_first`` let synthesis fold the arbiter's grants, and only
                                an RTL change of rev A (the arbiter, frozen at RTL freeze) could
                                keep them apart. Nine LVT spares take 324 ps of the failing path
                                and the miss is 62 ps; the pool's 324 gates add about 1.4 points
                                to the slice's SLVT share.
top                             Nothing of its own; its minimum-period item follows the slice.
==============================  ==================================================================

The runs that followed are in ``fast_grade_1.rst``.
