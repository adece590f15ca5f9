Rev B on a spare pool, first runs
=================================

1 Aim
-----

Rev B is to become a metal-only change of the routed rev-A slice, so that a late approval needs new
metal masks only. Rev A gets a pool of spare cells, keeps the ``store_high`` flop beside the bank
arbiter, and is accepted only after a trial rev B, mapped onto the pool, routed and timed on
extracted parasitics, meets setup and hold at SS and FF (``make revb-trial``). All runs below are
on the working build at eight threads for routing and four elsewhere.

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
BUFx4                 4                   2              1            yes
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

That is 346 spares and 44 tie cells, 390 of the slice's 24,182 placed cells (1.61%, spares alone
1.43%). Placed cells here are the standard cells of the routed netlist, as the sign-off counts them.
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
reserve 120 ps on the banks                            81     -8.1         +4.6      7.7 um
reserve 120 ps on every changed end, spare buffer      82     +7.7         +3.4      8.0 um
after weak gates with six loads (committed)
=====================================================  =====  ===========  ========  ========

The reserve is a setup uncertainty of 150 ps (the sign-off's 30 and 120) at the clock pins of the
ends whose function rev B changes, applied in the flow's repair stages only. The patcher lists
those ends: the banks' address and write pins, the store's command and write queue registers
(heads, levels, pointers, ``stored_valid``), their head and entry clock gates, ``commit``,
``fill_valid`` and the arbiter's ``read1_first``, 70 clock pins in all. With the banks alone
reserved, the trial missed by 8.1 ps on the write queue's head registers::

  u_store.u_write_queue.head[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1244.81 1252.94   -8.13 (VIOLATED)
  u_store.g_bank[3].u_sram.u_ram/addr_in[6] (fakeram_256x64) 1223.28 1230.40   -7.12 (VIOLATED)

That path runs from the write queue's ``stored_valid`` through eight spares, one of them an AOI21x1
with ten loads and 155 ps of slew, into rev A's select logic. The patch copies the grant logic and
part of the select decode from the pool synthesis, which is built for a clock that it cannot reach
without complex gates (its egress path misses by 181 ps), so the copied cones are eight to eleven
gates deep. Two changes closed it: every changed end reserved, and a spare BUFx4 after a patch gate
with six loads or more that has no stronger master. The committed trial then reads::

  eco after at slow: setup 7.671073913574219 ps, hold 16.362152099609375 ps
  eco after at fast: setup 159.57907104492188 ps, hold 3.3831024169921875 ps
  REVB TRIAL PASS

The trial's hold at FF is that of rev A, which the patch leaves as it was (+3.4 ps before and
after in the same timing session). Raising the strong inverters beside the arbiter from 14 to 20
moved rev A's own placement so far that its global routes missed setup by 34 ps, and it was taken
back.

The trial failed before it passed, so the check is seen to fail on a real miss. The pool count
was seen to fail once on a bad input: a previous stage's count of 41 INVx1 against 40 stops with
``spare pool: INVx1_ASAP7_75t_L fell from 41 after prev in now``, and a missing previous count
stops too. The store-high check (``make store-high-paths``) fails on release 1.1's slice, which
leaves the input unread, with ``STORE HIGH FAIL: tdq_slice has no max path through cmd_store_high``.

4 Metal-only checks
-------------------

The committed rev-B slice and top were checked as follows, on the working build:

- ``signoff run signoff/tdq_slice_revb.toml --record``: SIGNOFF PASS, 29 passed, with frozen PASS
  (ports, pins, pin order, outline, clock tree and base layers, no exception; cells added, removed,
  resized and moved 0) and equiv PASS against the rev-B synthesis.
- ``make gds-layers``: PASS at both levels, with M1 to M6 and V1 to V5 differing (GDS 19, 20, 21,
  25, 30, 35, 40, 45, 50, 55 and 60, datatype 0), no base layer and no cell other than vias. The
  top differs only through the slice. The same check fails on release 1.1's rev B, which added and
  moved cells (16 base layers).
- The ECO script's own count: 210,034 cells, none added, removed, moved or resized; 82 spare
  gates wired, 137 pins moved, 23 rev-A gates left unloaded, 193 nets routed again. The rev-B top
  found no failing path and changed nothing.
- ``make store-high-paths`` on rev A: slice +126.6 ps setup at SS and +41.4 ps hold at FF from
  ``cmd_store_high`` into the kept flop; top +222.2 ps and +117.5 ps from its register to the
  slices' pins.
- The first whole sign-off of the rev-A slice with the pool failed one item of its structure check:
  the allowance for ``cmd_store_high`` as an unread input matched nothing, since rev A now reads it.
  The allowance was removed and the check passed (6 of 6).

5 Rev-B top and the sign-off's frozen check
-------------------------------------------

Rev B changes no cell or wire of the top, so the rev-B top's DEF equals rev A's byte for byte
(``make check-top-frozen``: 317,446 statements equal). The sign-off's frozen check of
``sumbing_tdq_revb`` stops on it::

  ERROR frozen       0 of 1 items passed, 13 s
          error run: frozen.start is the final layout itself

A copy of rev A's DEF under another path as the start gave the same error, so the check compares
content and refuses a layout that did not change. The item stands on the pending list as a tool
fault (``sumbing_tdq_revb:frozen``), ``make check-top-frozen`` stands in for it and fails on release
1.1's rev-B top, which resized four cells, and the rev-B top is run without the release bars, under
which a pending item is an error (seen in a run with ``--release``: the pending row was not
taken). Every other check of the rev-B top ran and passed in its run with the record.

6 Flat timing at FF
-------------------

The own flat timing check of the first top rebuilt around the pooled slice read one input end at
-2.8 ps hold at FF (``route_expert[25]`` into ``u_descriptor.expert_q[3][1]``), because flat timing
counts the input budgets from a slice register earlier than the top's own reference at FF too, not
only at SS. The hold recovery stage now gives input ends 22 ps of hold slack at SS and 14 ps at FF
against the top's reference, which added 325 hold cells to the top (8,476 after the stage, against
8,151 with the SS margin alone).

7 Not run
---------

The release call records its own figures in ``release_1_2``. The macro clock checker binds to the
RTL wrappers and was not run on the routed netlists.
