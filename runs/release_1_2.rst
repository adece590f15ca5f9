Release 1.2 sign-off runs
=========================

1 Release calls
---------------

``make signoff`` ran as one call on a fresh clone with an empty build folder and HOME unset::

  env -i PATH=$PATH FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE \
    bash -c 'unset HOME; cd release && time make signoff'

Each sign-off run applied the release bars (``--release``), under which no item may stand open and
each run's figures must lie within 2% of ``runs/signoff.csv``, but for the rev-B top, which runs
without them because its frozen check stands on ``signoff/pending`` as a tool fault.

Call 1, on commit f826c0d, started at 08:30:41 UTC and stopped after 28 minutes at its eighth step::

  equivalence tdq_slice rev B, routed netlist against the patched RTL
  cp: cannot stat 'build/eco/rev_b/synth/stages': No such file or directory
  make signoff: eco-revb-slice failed after 28 min, later steps not run

The rev-B patch now comes from the synthesis onto the spare pool, so in a clean build folder no step
built the rev-B synthesis on the whole library, whose stages the rev-B slice's equivalence proof
takes as hints and which the rev-B sign-off reads. The working build still held it from earlier
runs. Its first seven steps had passed:

======================  =======================================================================
Step                    Result
======================  =======================================================================
tb                      ten bench runs pass with the macro clock checker
route-slice             rev A slice with its spare pool from the RTL to GDS
revb-trial              REVB TRIAL PASS: setup +7.7 ps at SS, hold +3.4 ps at FF, 82 spares wired
signoff-slice           SIGNOFF PASS tdq_slice, 29 passed
route-top               rev A top around the slice views, hold recovery, GDS with the slices
store-high-paths        slice +126.6 ps setup and +41.4 ps hold, top +222.2 ps and +117.5 ps
signoff-top             SIGNOFF PASS sumbing_tdq, 30 passed
eco-revb-slice          stopped at the equivalence proof, as above
======================  =======================================================================

Commit 7d2a63b makes the proof and the rev-B sign-off depend on that synthesis. Call 2 runs on a
fresh clone of commit 7d2a63b.
