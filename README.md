# sumbing-tdq

sumbing-tdq is the MoE token dispatch quantizer and combine engine of one
scale-up port group of a training accelerator, built in ASAP7 for 1.0 GHz at
SS, 0.63 V, 100 C. Dispatch takes BF16 tokens on a 1024-bit stream, gives each
128-element block a power-of-two UE8M0 scale, rounds its elements to E4M3 and
holds them in a packet store of 32 SRAM banks, which the network interface
reads once per destination over two 512-bit egress ports. The top gives every
token a receive slot in each of its destination ranks by prefix sum and emits
one descriptor per rank. Combine takes the returned FP8 blocks, dequantizes and
weights them, accumulates them in FP32 and emits BF16. Eight identical slices
(`tdq_slice`, hardened once) stand side by side under one top (`sumbing_tdq`).

![The routed top with its eight slices](doc/sumbing_tdq.png)

**Status: release 1.1 (commit f99f947) is the signed-off release. Release
1.2, rev B as a metal-only change, is in progress on main and not signed
off.**

Release 1.2 designs a pool of 346 spare cells and 44 tie cells into the rev-A
slice beside the bank arbiter, keeps the `store_high` flop in rev A so that
the broadcast into it is timed in both revisions, and remakes rev B as a
rewiring of spares with no cell added, removed, moved or resized
(specification, section 16). On the working build the rev-B slice passes the
sign-off's `[frozen]` check with base layers and no cell exception, is proved
equal to the rev-B synthesis, and changes the M1 to M6 and V1 to V5 masks
alone (runs/revb_pool_1). Its patch takes 81 spare gates, one over the 40
to 80 expected. The trial of rev B that rev A must pass before
it is accepted (`make revb-trial`) misses setup at SS by 8.1 ps, so
`make signoff` on main stops at that step. The rev-A top, the rev-B top and
the sign-off of the four configurations were not run on the pool.

Release 1.1 keeps release 1.0's function, pins, outline, bus order, port
budgets and limits, and recovers power in the slices and area in the top.
Each slice's five SRAM macros are clocked through clock gates of their
own, which saves 5.60 mW a slice (15%) on the sign-off workload, and the top
holds 8,123 hold cells in place of 12,105. Its release run was one
`make signoff` call on a clean checkout of commit f99f947 with an empty build
folder and no HOME (runs/release_1_1). In 88 minutes it ran the bench with
its macro clock checker, rebuilt both levels from the RTL to GDS, applied
the rev-B ECO to the routed slice and top with its equivalence proof, and
gave SIGNOFF PASS under the release bars for `tdq_slice`, `sumbing_tdq`,
`tdq_slice_revb` and `sumbing_tdq_revb`. The own checks of both revisions,
the clock figures, the SRAM clock pins and the hand-off packages followed,
and every step passed. The release notes are in
[doc/release_1.1.rst](doc/release_1.1.rst). Release 1.1 stays buildable:
`git checkout f99f947` and `make signoff` in a clean build folder rebuild
and sign it off.

Release 1.0 is commit ace5e17 (release notes in
[doc/release_1.0.rst](doc/release_1.0.rst), run record runs/release_1_0). It
stays buildable: `git checkout ace5e17` and `make signoff` in a clean build
folder rebuild and sign it off, since it needs no file outside its own
commit. Its release runs did so twice (runs/release_1_0); it was not built
again for release 1.1.

RTL freeze is declared (specification, section 17). The RTL, the bus order of
both levels and the outline are frozen: `make check-freeze` in CI compares the
RTL and pin lists with their manifest, the locked limits bound each level's die
area, and each level's sign-off bounds its width and height as goals. Release
1.1 changed the frozen RTL once, in the SRAM wrappers, with its reason in
section 17.1. `make handoff` holds both levels' LEF pins, outline and pin
order to release 1.0's. Rev B, the late ECO in the slice's bank arbiter, is an
RTL and testbench patch in eco/ and a script on the routed slice and top, and
leaves the frozen sources as they are. `signoff/pending` lists no open item.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), and the review findings with their
covering tests in [doc/design_review.rst](doc/design_review.rst). Every run that
decided something has a record in [runs/](runs/runs.rst).

## Targets and results

The figures below come from the release run of commit f99f947
(runs/release_1_1): the sign-off command's reports of the four
configurations and the own checks that the run made. Timing is the worst
slack over both modes, setup at SS and hold at FF. The SRAMs have typical
Liberty only, so every timing, power and IR figure that rests on them is an
estimate.

| Target | Limit | Slice | Top | Source |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | >= 0 | +44.8 ps | +61.2 ps | sign-off |
| Hold at FF, 8 ps | >= 0 | +6.2 ps | +4.6 ps | sign-off |
| Rev B setup and hold | >= 0 | +44.5 ps, +6.1 ps | +61.4 ps, +4.7 ps | sign-off |
| Flat timing, both levels | >= 0 | setup +40.1 ps, hold +1.9 ps at SS and +2.8 ps at FF (rev B +2.7 ps) | | own check, both revisions |
| Fabric clock 400 MHz, 75 ps | >= 0 | no hclk | within the top's figures | sign-off |
| Modes | func, shift | both timed | both timed | constraints/ |
| Dispatch, two-rank tokens | <= 2.0 cycles a block | | 2.000 | bench run workload |
| Store latency without contention | <= 14 cycles | | 13 | bench run latency |
| Power on the sign-off workload | | 32.11 mW (37.71 in release 1.0) | 270.94 mW with the slices (315.45) | sign-off |
| SLVT share | <= 28% | 17.71% | 3.85% (15.53% over all levels) | own checks |
| Starting utilization of the slice | 52% | 52.13% | | own checks |
| Outline, frozen | about 2:1 | 54.054 x 246.24 um | 539.73 x 273.51 um (1.97:1) | specification, section 12 |
| die_area_um2 | 13,310.8 / 147,622.1 um2 | 13,310.3 | 147,621.6 | sign-off goals |
| Channels between slices | <= 12 um | | 11.90 um | own checks |
| Signal layers | slice M1-M6, top M1-M7 | M2-M6 | M2-M7 | sign-off |
| Static IR drop, sign-off feed | 0.8% slice, 2.2% top | 0.38% VDD, 0.29% VSS | 1.00% VDD, 1.10% VSS | sign-off |
| Static IR drop, both levels | 3% each rail | slice fed at the top's vias 0.41% VDD, 0.33% VSS | sums 1.41% VDD, 1.44% VSS | own checks |
| DRC, router markers, LVS | 0, 0, clean | 0, 0, clean | 0, 0, clean | sign-off (sampled windows, pins) |
| Placed cells, all levels | about 250,000 | 24,007 each | 35,879 | 227,935 in all (-8.8%), own checks |
| SRAM macros | 40 | 5 each | | 40 in all |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 19 | 27, 19 | sign-off |
| Line and branch coverage | 90% | 97.7%, 95.6% | 99.0%, 98.0% | sign-off |
| ECO size in the slice | < 1% of cells, about 40 to 80 gates, 2 flops | 105 cells (0.437%): 98 added (95 gates, 1 flop, 1 port buffer, 1 repair buffer), 7 resized, 47 removed | 4 cells resized | own checks |

The top's cell count includes 8,123 hold cells, 4,121 of them inserted by
hold repair, against 12,105 and 8,085 in release 1.0 (specification, section
14.6). The slice's SRAM clock pins are driven by their gates with 40, 25 and
18 ps of slew at SS, TT and FF and lie within 7.4 ps of the flops' mean
latency (section 11.1). The rev-B patch is larger than the 40 to 80 gates
expected (section 16). runs/signoff.csv holds the figures of the four
configurations, written by record runs of the same build before the release
call; they equal the release run's reports, whose record checks passed.

## Open items and known limits

- Release 1.2 is open. The rev-B trial on the pool misses setup at SS by
  8.1 ps on the write queue's head registers and a bank address, because the
  patch copies grant and select logic eight to eleven spares deep
  (runs/revb_pool_1). The strong inverter of the pool has fewer than twice
  the patch's need beside the arbiter (14 against 9). The rev-A and rev-B
  tops, the four sign-off runs, the scan shift check of the pool's chains,
  the rev-B bench on the routed rev-B slice and the pool's leakage and clock
  power were not run, and `signoff/pending` lists nothing for them because
  no sign-off run was made. The README's targets table is release 1.1's.

- Five mutants survive within the bars, one in the slice draw and four in the
  top draw, the same mutations as in release 1.0. For each the run record of
  release 1.0 gives the reason why no port can show it under the inputs that
  the interface allows (runs/release_1_0, section 8). The sign-off command's
  proof did not settle them, so they stay survivors.
- The rev-B patch adds 95 gates, more than the 40 to 80 expected, because
  rev A and rev B are synthesized apart (specification, section 16). Its
  [frozen] table names the 47 removed rev-A gates one by one, which holds
  only while rev A is rebuilt with the same gate names.
- The top's hold is met with +4.6 ps at FF, less than release 1.0's +7.7 ps,
  because the cells that gave the extra slack were removed. Flat timing
  across both levels meets hold with +1.9 ps at SS and +2.8 ps at FF. It
  counts the input budgets from a slice register about 21 ps earlier at SS
  than the top's own reference, and the input ends were given hold slack
  for that after it first failed at -10.5 ps (specification, section
  14.6.3).
- Clocking the top's input port registers ahead of the mean was tried on
  release 1.0's placed top and not taken, because it left the input setup
  with about 1 ps (specification, section 14.6.5).
- The SRAM models are typical only, so timing, power and IR drop through them
  are estimates.
- The sign-off DRC runs on a sample of windows (36 of 150 in the slice, 303 of
  1,512 in the top), and LVS traces metal to the cells' pins only.
- The hand-off SPEF is the kit's one extraction model, which serves all three
  corners; the sign-off runs extract their own.
- Blocks with a single contribution run through combine at about half rate,
  because a slice's output buffer holds 4 beats.
- The Murphi models of the store were written alongside its RTL, not before.
- No run reads the top's hand-off LEF or Liberty back.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the freeze
check, the sign-off command's lock, source and testbench checks on both levels
with coverage and mutants on the top, the slice's synthesis and layout through
placement, the equivalence proof of the placed slice against the RTL, the
early sign-off of both levels and the floorplan check. `make signoff` runs the
bench with its SRAM clock checker, rebuilds every level from
the RTL to GDS, applies the rev-B ECO to the routed slice and top with its
equivalence proof, runs the whole sign-off of each level in both revisions
under the release bars,
the rev-B bench, the project's own checks of both revisions (with the ECO
size and the slice's drop at its real feed), the clock figures, the SRAM
clock pins and the hold cells, and gathers the hand-off views; it stops at the first step that fails. `make handoff` alone
puts them in `build/handoff/rev_a` and `build/handoff/rev_b`: the merged GDS,
each level's LEF abstract and Liberty timing model at the slow, typical and
fast corners, routed netlists, SPEF, both modes' SDC and the pin order of
both edges, with their SHA-256 sums; the GDS carries no date stamp, so the sums
stay put over rebuilds. `make model` runs the Murphi models, outside CI.

The project needs the sign-off command `signoff` (version 1.6d), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and KLayout for
pictures and the GDS merge, Verilator, Debian's rumur for the protocol models,
and the team's synthesis, layout, simulation and equivalence tools; which tool
runs each step, and their versions, are listed in
[tools/README.rst](tools/README.rst).
