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

**Status: release 1.2, rev B as a metal-only change. Rev A at both levels
and the rev-B slice give SIGNOFF PASS; the rev-B top gives SIGNOFF OPEN on
one tool fault.**

Release 1.2 keeps release 1.1's function, pins, outline, bus order, port
budgets, limits and testbench, and changes how rev B is made. The rev-A slice
carries a pool of 346 spare cells and 44 tie cells beside the bank arbiter and
in the south and combine bands, with at least twice the rev-B patch's need of
every master it uses beside the arbiter, and keeps the `store_high` flop that
only rev B reads, so the broadcast into it is built and timed in rev A at both
levels. Rev B rewires 82 spares and 137 pins of the routed rev-A slice and
adds, removes, moves or resizes no cell at either level; the GDS of both
levels differ on M1 to M6 and V1 to V5 alone. Rev A is accepted only after a
trial of that patch on it meets setup and hold on extracted parasitics and
the pool's count beside the arbiter meets the patch's need (specification,
section 16; runs/revb_pool_2). The release notes are in
[doc/release_1.2.rst](doc/release_1.2.rst).

The rev-B top's own layout equals rev A's byte for byte, and the sign-off's
frozen check refuses a start layout equal to the final one ("frozen.start is
the final layout itself"). That item is on `signoff/pending` as a tool fault,
`make check-top-frozen` compares the two layouts in its place, and the
rev-B top is run without the release bars, which admit no open item; every
other check of it passed. The release call (`make signoff`) on a clean
checkout of commit e74eb3d, with an empty build folder and no HOME, passed
its 22 steps in 82 minutes: SIGNOFF PASS for `tdq_slice`, `sumbing_tdq` and
`tdq_slice_revb`, SIGNOFF OPEN for `sumbing_tdq_revb` on that one item, and
every own check of both revisions. It is call 4 of runs/release_1_2, on the
second layout of release 1.2; call 2, on commit 7d2a63b, had signed off the
first layout, whose pool held 14 strong inverters beside the arbiter for a
need of 9. Later commits change documents and the layout pictures only.

Release 1.1 (commit f99f947) keeps release 1.0's function, pins, outline,
bus order, port budgets and limits, and recovers power in the slices and
area in the top.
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
and every step passed. Its release notes are in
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
RTL and testbench patch in eco/ and a metal-only rewiring of the routed
slice's spares, and leaves the frozen sources as they are. `signoff/pending`
lists one item, the rev-B top's frozen check, as a tool fault.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), and the review findings with their
covering tests in [doc/design_review.rst](doc/design_review.rst). Every run that
decided something has a record in [runs/](runs/runs.rst).

## Targets and results

The figures below come from the release call of release 1.2's second layout
on a clean checkout of commit e74eb3d (call 4 in runs/release_1_2), whose
sign-off figures equal the record runs' in runs/signoff.csv
(runs/revb_pool_2), and its own checks. Timing is the worst slack over both
modes, setup at SS and hold at FF. The SRAMs have typical Liberty only, so every timing, power
and IR figure that rests on them is an estimate. Cell counts give the spare
pool apart.

| Target | Limit | Slice | Top | Source |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | >= 0 | +37.8 ps | +109.6 ps | sign-off |
| Hold at FF, 8 ps | >= 0 | +8.4 ps | +6.1 ps | sign-off |
| Rev B setup and hold | >= 0 | +29.2 ps, +8.5 ps | +109.6 ps, +6.1 ps | sign-off |
| Rev-B trial on rev A's pool | >= 0 | +9.4 ps setup at SS, +8.2 ps hold at FF | | own check (make revb-trial) |
| Flat timing, both levels | >= 0 | setup +37.8 ps, hold +11.4 ps at SS and +4.6 ps at FF (rev B +28.2, +11.4, +5.2) | | own check, both revisions |
| Store-high broadcast in rev A | >= 0 | +121.3 ps setup, +54.3 ps hold | +268.4 ps, +126.7 ps | own check |
| Fabric clock 400 MHz, 75 ps | >= 0 | no hclk | within the top's figures | sign-off |
| Modes | func, shift | both timed | both timed | constraints/ |
| Dispatch, two-rank tokens | <= 2.0 cycles a block | | 2.000 | bench run workload |
| Store latency without contention | <= 14 cycles | | 13 | bench run latency |
| Power on the sign-off workload | | 32.04 mW (32.11 in release 1.1) | 270.51 mW with the slices (270.94) | sign-off |
| SLVT share | <= 28% | 21.18% | 2.99% (18.29% over all levels) | own checks |
| Starting utilization of the slice | 52% | 52.13% | | own checks |
| Outline, frozen | about 2:1 | 54.054 x 246.24 um | 539.73 x 273.51 um (1.97:1) | specification, section 12 |
| die_area_um2 | 13,310.8 / 147,622.1 um2 | 13,310.3 | 147,621.6 | sign-off goals |
| Channels between slices | <= 12 um | | 11.90 um | own checks |
| Signal layers | slice M1-M6, top M1-M7 | M2-M6 | M2-M7 | sign-off |
| Static IR drop, sign-off feed | 0.8% slice, 2.2% top | 0.46% VDD, 0.42% VSS | 1.00% VDD, 1.08% VSS | sign-off |
| Static IR drop, both levels | 3% each rail | slice fed at the top's vias 0.47% VDD, 0.45% VSS | sums 1.47% VDD, 1.53% VSS | own checks |
| DRC, router markers, LVS | 0, 0, clean | 0, 0, clean | 0, 0, clean | sign-off (sampled windows, pins) |
| Placed cells, all levels | about 250,000 | 23,958 each, 390 of them spare and tie cells | 36,233 | 227,897 in all (-8.8%), 3,120 of them the pools, own checks |
| SRAM macros | 40 | 5 each | | 40 in all |
| Spare pool | about 1 to 1.5% of the slice, twice the patch's need beside the arbiter | 346 spares (1.44%) and 44 tie cells; twice the need of every master used (INVx4 20 for 9) | none needed | specification, section 16.1; make revb-trial |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 19 | 27, 19 | sign-off |
| Line and branch coverage | 90% | 97.7%, 95.6% | 99.0%, 98.0% | sign-off |
| ECO size | about 40 to 80 gates, 2 flops, metal only | 82 spares (81 gates, 1 buffer), no flop; 0 cells added, removed, moved or resized | 0 cells changed | own checks, sign-off frozen |
| Mask layers that rev B changes | | M1-M6, V1-V5 | the same, inside the slices | own check (make gds-layers) |

The top's cell count includes 8,021 hold cells, against 8,123 in release 1.1
(specification, section 14.6). The slice's SRAM clock pins stay driven by
their gates alone. runs/signoff.csv holds the figures of the four
configurations, written by the record runs.

## Open items and known limits

- The rev-B top's frozen check is open as a tool fault: the sign-off stops
  with "frozen.start is the final layout itself" because rev B leaves the
  top's own layout unchanged. `make check-top-frozen` stands in for it, and
  the rev-B top is run without the release bars (runs/revb_pool_1, section
  5). Version 1.6d of the sign-off still stops so (runs/revb_pool_2,
  section 5).
- The rev-B patch wires 82 spares, two over the 80 expected, because it
  copies cones from a synthesis onto the pool's masters that are eight to
  eleven gates deep. The trial meets setup by 9.4 ps, with 120 ps reserved
  in rev A on every end that rev B changes. The patcher's delay estimate
  for choosing among rev-A nets (30 ps a gate level, 1 ps a um) was set
  from one failing path and not fitted further (runs/revb_pool_2).
- The slice's IR drop (0.46% on VDD, 0.42% on VSS) is above release 1.1's
  (0.38%, 0.29%), within its 0.8%. The grid is the same; repair buffers
  that placement puts at row ends beside the SRAMs, on rail stretches fed
  from one side, set the worst nodes, and no stage keeps them off those
  row ends (runs/revb_pool_2, section 7).
- The top holds 8,021 hold cells (8,123 in release 1.1); 264 of them only
  give the input ends and the ends that a slice launches the hold slack
  that flat timing needs, since it reads them earlier at FF than the top's
  own timing does (specification, section 14.6.3).
- Five mutants survive within the bars, one in the slice draw and four in the
  top draw, the same mutations as in release 1.0. For each the run record of
  release 1.0 gives the reason why no port can show it under the inputs that
  the interface allows (runs/release_1_0, section 8). The sign-off command's
  proof did not settle them, so they stay survivors.
- The top's hold is met with +6.1 ps at FF. Flat timing across both
  levels meets hold with +11.4 ps at SS and +4.6 ps at FF. It counts the input budgets from a
  slice register earlier than the top's own reference at both corners,
  and reads paths that a slice launches earlier than the slice's timing
  view gives, so the input ends are given 22 ps of hold slack at SS and
  14 ps at FF, and ends that a slice launches 20 ps at FF (specification,
  section 14.6.3).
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
check, the self-tests of the GDS layer comparison and of the pool's count
against the patch's need, the sign-off command's lock, source and testbench checks on both levels
with coverage and mutants on the top, the slice's synthesis and layout through
placement, the equivalence proof of the placed slice against the RTL, the
early sign-off of both levels and the floorplan check. `make signoff` runs the
bench with its SRAM clock checker, rebuilds every level from
the RTL to GDS with the slice's spare pool, makes the trial of rev B on the
routed slice and counts the pool beside the arbiter against the patch's
need before rev A is accepted, times the store-high broadcast,
applies the metal-only rev-B patch to the routed slice with its equivalence
proof, compares the rev-B top with rev A's and the GDS layers of both
revisions, runs the whole sign-off of each level in both revisions under the
release bars (the rev-B top without them, for its tool fault),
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
