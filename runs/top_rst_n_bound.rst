Top: the rst_n bound
====================

The top's whole sign-off on the routed layout (run 5 of the top's routing
record) failed slack at one endpoint in both modes, at the slow corner:

.. code-block:: text

   rst_n -> u_reset_ctrl.u_reset_sync.stage1   setup   -93.8 ps   func, shift

rst_n is asynchronous, so its path is bounded by a maximum delay of one core
period that ignores clock latency, with no hold check. Its input delay,
however, was taken from the mean clock arrival of the registers, about 540 ps
behind the clock port at the slow corner, so the path started that late and
the bound counted the latency it is meant to ignore. No layout could meet it.

The input delay of rst_n is now zero against the ideal clock in both modes of
the top. rst_n has no port budget of its own, so nothing else changes. The
layout was not rerun, because the constraint does not reach any stage's
decisions beyond this one path.

The figures before and after the change are given below.

==========================================  ===============  ====================
Check                                       Before           After
==========================================  ===============  ====================
slack, func and shift, slow corner          -93.8 ps, fails  met
early run: sdc, constrained, exceptions     pass             pass
==========================================  ===============  ====================

Not run after the change: a whole sign-off of the top. The other checks of
the earlier whole run are unaffected by this constraint.
