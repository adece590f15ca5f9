Rev B on a spare pool, first runs
=================================

1 Aim
-----

Rev B is to become a metal-only change of the routed rev-A slice, so that a late approval needs new
metal masks only. Rev A gets a pool of spare cells, keeps the ``store_high`` flop beside the bank
arbiter, and is accepted only after a trial rev B, mapped onto the pool, routed and timed on
extracted parasitics, meets setup and hold at SS and FF (``make revb-trial``). All runs below are
on the working build at eight threads for routing and four elsewhere. The slice only was run. The
top, the release call and the rev-B sign-off of both levels were not run.

2 Pool in rev A
---------------

The pool is made after global placement and before the chains are stitched (``flow/spare_pool.tcl``).
Its count by master after every stage of the last rev-A run is the same at every stage, read from
``build/flow/tdq_slice/*.pool``:

====================  ==================  =============  ===========  ==============
Master                Beside the arbiter  South and      Patch need   Need x 2 met
                                          combine bands  (trial)      beside
====================  ==================  =============  ===========  ==============
INVx1                 36                  4              6            yes
INVx4                 14                  2              9            no (18)
BUFx2                 6                   2              0            yes
BUFx4                 4                   2              0            yes
NAND2x1               18                  4              7            yes
NAND2x2               8                   2              1            yes
NOR2x1                18                  4              5            yes
NOR2x2                8                   2              3            yes
AND2x2                64                  4              18           yes
AND2x4                12                  2              3            yes
OR2x2                 30                  4              13           yes
XOR2x1                8                   2              3            yes
XNOR2x1               8                   2              2            yes
AOI21x1               8                   4              3            yes
OAI21x1               18                  4              7            yes
AOI22x1               8                   4              0            yes
OAI22x1               6                   4              1            yes
HB1xp67               8                   4              0            yes
SDFHx1                4                   4              0            yes
Tie cells (TIELOx1)   36                  8
====================  ==================  =============  ===========  ==============

That is 346 spares and 44 tie cells, 390 of the slice's 24,211 placed cells (1.61%, spares alone
1.43%). Placed cells here are every instance of the routed slice but fill, tap cells and macros.
The near box is 15 um around the arbiter's ``read1_first`` flop (33.51, 142.12). The strong
inverter (INVx4) has fewer than twice the patch's need beside the arbiter, which is a listed miss.

3 Trial rev B
-------------

The patch maps the rev-B function onto the pool's masters (synthesis with only those gates, the
arbiter kept as a module), reuses rev-A nets by signature, leaves the enable cones of the banks and
of their clock gates alone and takes the nearest free spare of each master. The trials were made on
successive rev-A layouts, each with the fixes that the one before showed:

=====================================================  =====  ===========  ========  ========
Rev A and patch                                        Gates  Setup SS     Hold FF   Mean
                                                              (ps)         (ps)      spare
                                                                                     distance
=====================================================  =====  ===========  ========  ========
release 1.1 rev A, pool synthesis flattened            118    not routed
release 1.1 rev A, arbiter kept as a module            100    not routed
release 1.1 rev A, moves of whole nets added           233    not routed
rev A with pool, complements offered, 16,384 words     84     -252.8       +5.0      not read
reserve 120 ps on the bank paths, strong masters at    84     -29.3        +7.1      7.8 um
four loads
strong inverter INVx4, reserve 170 ps                  81     -30.2        +9.0      7.9 um
near box stretched over the channel                    81     -181.7       +8.6      10.9 um
patch synthesis with a 450 ps limit on the grants      83     -134.4       +9.0      8.2 um
reserve 120 ps on the banks and the store's queues     81     -80.6        +10.2     not read
reserve 120 ps on the banks (committed settings)       81     -8.1         +4.6      7.7 um
=====================================================  =====  ===========  ========  ========

The reserve is a setup uncertainty of 150 ps (the sign-off's 30 and 120) at the banks' clock pins,
applied in the flow's repair stages only. In the first run with it, rev A's bank address paths ended with 235 to 306 ps
of slack at SS, against 114 to 180 ps without it. The last trial misses at SS by 8.1 ps on the
write queue's head registers and the bank 3 address::

  u_store.u_write_queue.head[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1244.81 1252.94   -8.13 (VIOLATED)
  u_store.g_bank[3].u_sram.u_ram/addr_in[6] (fakeram_256x64) 1223.28 1230.40   -7.12 (VIOLATED)
  u_store.g_bank[0].u_sram.u_ram/addr_in[7] (fakeram_256x64) 1227.53 1227.99   -0.46 (VIOLATED)

The path runs from the write queue's ``stored_valid`` through eight spares (NOR2, OAI21, OR2, AND2x4,
AOI21 with ten loads, AND2, OAI21, INVx4) into rev A's select logic. The patch copies the grant
logic and part of the select decode from the pool synthesis, which is built for a clock it cannot
reach (the egress path misses by 181 ps without complex gates), so the copied cones are eight to
eleven gates deep. A patch that gated rev A's own write-valid signal would take three to four. The
trial fails, so ``make signoff`` stops at ``revb-trial`` and release 1.2 is not signed off.

Hold at FF is met (+4.6 ps), and so is setup at FF (+146.5 ps).

4 Metal-only checks on the trial
--------------------------------

The trial's routed rev-B slice was checked as rev B would be, although its timing fails:

- ``signoff run signoff/tdq_slice_revb.toml --only frozen,equiv``: frozen PASS (6 of 6: ports, pins,
  pin order, outline, clock tree and base layers, no exception), cells added, removed, resized and
  moved 0, nets rerouted 198; equiv PASS (6 of 6) against the rev-B synthesis, with scan_en at 0.
- ``make check-gds-layers`` on rev A's and rev B's slice GDS: PASS, 11 interconnect layers differ
  (M1 to M6 and V1 to V5), no base layer, no cell other than vias moved. The same check fails on
  release 1.1's rev B, which added and moved cells (16 base layers).
- The ECO script's own count: 209,836 cells, none added, removed, moved or resized; 81 spare gates
  wired, 137 pins moved, 23 rev-A gates left unloaded, 188 nets routed again.

5 Not run
---------

The rev-A top with the new slice views, the rev-B top, the whole sign-off of any configuration
after the pool, the bench and macro clock checker on the routed rev-B slice, the scan shift check
on the pool's chains, power and leakage of the pool on the sign-off workload, and the release call.
