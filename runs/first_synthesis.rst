First synthesis
===============

1 Purpose
---------

The first synthesis of each level counts the cells from which
``COMBINE_ADDERS`` is chosen and the slice outline is derived. Both levels were
mapped at the slow corner with LVT, RVT and SLVT cells, LVT flops with a scan
twin, and the keep-register policy, with ``COMBINE_ADDERS`` = 8.

2 Results
---------

The counts are given below against the plan's estimates.

==============================  =======  =========  ============  ==========  ======
Unit                            Cells    Registers  Area (um2)    Plan        SLVT
==============================  =======  =========  ============  ==========  ======
``tdq_combine`` alone           12,246   1,818      1,627         17,000      not read
``tdq_slice``                   19,729   5,664      6,053         29,000      12.3 %
``sumbing_tdq`` (slices boxed)  21,332   8,919      3,842         18,000      3.2 %
Whole design (8 slices + top)   179,164                           250,000
==============================  =======  =========  ============  ==========  ======

The slice area includes 2,871 um2 of macros. Scan adds 0.073 um2 to every flop,
so the slice's standard cells take 3,658 um2 after scan, against the plan's
4,100 um2.

3 Outcome
---------

The design comes out about 28% below the plan's 250,000 cells before scan,
buffers, the clock tree and hold repair. Four adders per slice would take it
further away, so eight adders is the value nearer the plan. At 52% the slice
outline becomes 54.05 x 246.24 um, within a few microns of the plan's
54 x 248 um.

The synthesis report flags paths for the RTL, which layout will not mend:

* In the top, ``u_dispatch.block_q`` to ``u_token_queue.count_end_q`` misses
  1.0 ns by about 570 ps, and the same source reaches the clock-gate enables of
  ``u_store_ctrl.g_table`` 540 ps late.
* In the slice, the combine adder's last stage to ``g_lane[*].value`` is the
  deepest logic (about 950 ps of the 1,000 after placement).
* In the slice, the credit FIFO read pointer to ``egr*_data`` and ``egr*_entry``
  is the worst path of the synthesis estimate (-112 ps). It meets after
  placement with 1 ps to spare.
