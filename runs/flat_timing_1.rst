Flat timing across the hierarchy
================================

1 Run
-----

The own check ``make check-flat-timing`` links the top's routed netlist with
the slice's, reads the top's parasitics and the slice's once for each of the
eight instances, and times the top's constraints in both modes at the slow and
fast corners. Its inputs are the netlists and parasitics that the whole
sign-off runs of both levels extracted (the top after its IR fix, the slice
from its passing run). Each pair took about 13 s.

2 Results
---------

The worst paths are given below.

=====  ======  ==========  =========================================================
Mode   Corner  Slack       Worst endpoint
=====  ======  ==========  =========================================================
func   slow    +10.5 ps    setup, u_slice4 combine accumulator (value[22])
func   slow    +12.6 ps    hold, u_token_queue.head_q[0]
func   fast    +249.6 ps   setup, u_token_queue.count_q[2] from desc_ready
func   fast    +7.7 ps     hold, u_egress_out0 head_data_q[56] scan input
shift  slow    +732.3 ps   setup, the CTRL crossing's request synchronizer
shift  slow    +12.6 ps    hold, u_token_queue.head_q[0]
shift  fast    +873.6 ps   setup, the CTRL crossing's request synchronizer
shift  fast    +7.7 ps     hold, u_egress_out0 head_data_q[56] scan input
=====  ======  ==========  =========================================================

Alone, the slice's sign-off gives +12.2 ps of setup and the top's +45.3 ps,
so flat timing costs the slice 1.7 ps of setup, and the paths that cross the
slice boundary are not the worst at either corner. Hold flat (+7.7 ps) equals
the top's own figure.

The timer found 238 drivers without parasitics in every pair. All of them
drive nothing: the 32 unread input bits of the top (``ahb_hwdata[31:1]``
and ``ahb_htrans[0]``) and the unused carry outputs of
22 full adders in each slice and 30 in the top. A driver with a load but no
parasitics fails the check.

3 Check of the check
--------------------

A copy of the script without the slices' parasitics was run once on the same
inputs. It failed as it should:

.. code-block:: text

   FAIL  flat timing func slow: 188253 drivers with loads have no parasitics, first u_slice0/_20115_/Y
   FAIL  flat timing func slow setup: worst slack -3.9 ps at desc_weight[118]
   FAIL  flat timing func slow hold: worst slack -100.9 ps at u_exp_reduce.capture_q[4][4]$_DFF_P_/D
   FLAT TIMING CHECK FAIL: 3

Not checked: flat timing uses the SRAMs' typical views with the sign-off's
derate, so its figures through the SRAMs are estimates.
