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

**Status: release 1.0, signed off at both levels in rev A and rev B.** The
release run was one `make signoff` call on a clean checkout of commit ace5e17
with an empty build folder and no HOME (runs/release_1_0, second call). In 69 minutes it
rebuilt both levels from the RTL to GDS, applied the rev-B ECO to the routed
slice and top with its equivalence proof, and gave SIGNOFF PASS under the
release bars for `tdq_slice` (29 checks), `sumbing_tdq` (30), `tdq_slice_revb`
(30) and `sumbing_tdq_revb` (31). The rev-B bench, the own checks of both
revisions (9 of 9 in rev A, 10 of 10 with the ECO size in rev B), the clock figures and the hand-off packages of
both revisions followed, and every step passed. Later commits change only
documents and the run record. The release notes are in
[doc/release_1.0.rst](doc/release_1.0.rst).

RTL freeze is declared (specification, section 17). The RTL, the bus order of
both levels and the outline are frozen: `make check-freeze` in CI compares the
RTL and pin lists with their manifest, the locked limits bound each level's die
area, and each level's sign-off bounds its width and height as goals. Rev B,
the late ECO in the slice's bank arbiter, is an RTL and testbench patch in eco/
and a script on the routed slice and top, and leaves the frozen sources as they
are. `signoff/pending` lists no open item.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), and the review findings with their
covering tests in [doc/design_review.rst](doc/design_review.rst). Every run that
decided something has a record in [runs/](runs/runs.rst).

## Targets and results

The figures below come from the release run of commit ace5e17
(runs/release_1_0, second call): the sign-off command's reports of the four
configurations and the own checks that the run made. Timing is the worst
slack over both modes, setup at SS and hold at FF. The SRAMs have typical
Liberty only, so every timing, power and IR figure that rests on them is an
estimate.

| Target | Limit | Slice | Top | Source |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | >= 0 | +12.2 ps | +45.3 ps | sign-off |
| Hold at FF, 8 ps | >= 0 | +8.5 ps | +7.7 ps | sign-off |
| Rev B setup and hold | >= 0 | +12.2 ps, +7.9 ps | +26.5 ps, +7.7 ps | sign-off |
| Flat timing, both levels | >= 0 | setup +10.5 ps, hold +7.7 ps | | own check, both revisions |
| Fabric clock 400 MHz, 75 ps | >= 0 | no hclk | within the top's figures | sign-off |
| Modes | func, shift | both timed | both timed | constraints/ |
| Dispatch, two-rank tokens | <= 2.0 cycles a block | | 2.000 | bench run workload |
| Store latency without contention | <= 14 cycles | | 13 | bench run latency |
| SLVT share | <= 28% | 14.98% | 1.89% (12.62% over all levels) | own checks |
| Starting utilization of the slice | 52% | 51.98% | | own checks |
| Outline, frozen | about 2:1 | 54.054 x 246.24 um | 539.73 x 273.51 um (1.97:1) | specification, section 12 |
| die_area_um2 | 13,310.8 / 147,622.1 um2 | 13,310.3 | 147,621.6 | sign-off goals |
| Channels between slices | <= 12 um | | 11.90 um | own checks |
| Signal layers | slice M1-M6, top M1-M7 | M2-M6 | M2-M7 | sign-off |
| Static IR drop, sign-off feed | 0.8% slice, 2.2% top | 0.42% VDD, 0.49% VSS | 1.17% VDD, 1.16% VSS | sign-off |
| Static IR drop, both levels | 3% each rail | slice fed at the top's vias 0.55% VDD, 0.60% VSS | sums 1.73% VDD, 1.75% VSS | own checks |
| DRC, router markers, LVS | 0, 0, clean | 0, 0, clean | 0, 0, clean | sign-off (sampled windows, pins) |
| Placed cells, all levels | about 250,000 | 22,904 each | 40,160 | 223,392 in all (-10.6%), own checks |
| SRAM macros | 40 | 5 each | | 40 in all |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 19 | 27, 19 | sign-off |
| Line and branch coverage | 90% | 97.7%, 95.6% | 99.0%, 98.0% | sign-off |
| ECO size in the slice | < 1% of cells, about 40 to 80 gates, 2 flops | 77 cells (0.336%): 68 gates, 1 flop and 1 port buffer added, 7 resized, 46 removed | 2 cells resized | own checks |

The top's cell count includes 12,105 hold cells, 8,085 of them inserted by
hold repair (specification, section 14.6), and `COMBINE_ADDERS` is 8
(runs/first_synthesis). The new rev-B flop joins the clock leaf
`clknet_leaf_30_clk`, which clocks 18 rev-A registers, and sits between two
rev-A flops of one scan chain. runs/signoff.csv holds the figures of the four
configurations, renewed by record runs after the first release call; they
equal the release run's reports, whose record checks passed.

## Open items and known limits

- Five mutants survive within the bars, one in the slice draw and four in the
  top draw. Each survived every run, and for each the run record gives the
  reason why no port can show it under the inputs that the interface allows
  (runs/release_1_0, section 8). The sign-off command's proof did not settle
  them, so they stay survivors.
- The rev-B slice's [frozen] table names the 46 removed rev-A gates one by
  one, which holds only while rev A is rebuilt with the same gate names.
- The SRAM models are typical only, so timing, power and IR drop through them
  are estimates.
- The sign-off DRC runs on a sample of windows (36 of 150 in the slice, 303 of
  1,512 in the top), and LVS traces metal to the cells' pins only.
- About 12,100 of the top's 40,160 cells are hold cells. Those on the input
  ports follow from the 5% derates against the ports' budgets; about 3,000
  on output, slice-to-top and register paths look surplus after extraction.
  Clocking the input port registers one buffer earlier would save about 950
  cells (specification, section 14.6.4). Neither is done, since both change
  the frozen layout.
- The hand-off SPEF is the kit's one extraction model, which serves all three
  corners; the sign-off runs extract their own.
- Blocks with a single contribution run through combine at about half rate,
  because a slice's output buffer holds 4 beats.
- The placer packs the slice's combine cells below about 205 um, so the north
  40 um of each slice holds no logic.
- The Murphi models of the store were written alongside its RTL, not before.
- No run reads the top's hand-off LEF or Liberty back.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the freeze
check, the sign-off command's lock, source and testbench checks on both levels
with coverage and mutants on the top, the slice's synthesis and layout through
placement, the equivalence proof of the placed slice against the RTL, the
early sign-off of both levels and the floorplan check. `make signoff` rebuilds every level from
the RTL to GDS, applies the rev-B ECO to the routed slice and top with its
equivalence proof, runs the whole sign-off of each level in both revisions
under the release bars,
the rev-B bench, the project's own checks of both revisions (with the ECO
size and the slice's drop at its real feed), the clock figures and the hold
cells, and gathers the hand-off views; it stops at the first step that fails. `make handoff` alone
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
