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

**Status: signed off at both levels in rev A and rev B; release 1.0 not yet
taken.** `make signoff` on a clean checkout of commit 0a88743 rebuilt both
levels from the RTL to GDS and gave SIGNOFF PASS for the slice (`tdq_slice`)
and the top (`sumbing_tdq`) in whole runs, with the rev-B bench and the own
checks passing (runs/signoff_clean_1). The routed rev-B ECO of the slice and
the top gave SIGNOFF PASS for both (`tdq_slice_revb`, `sumbing_tdq_revb`;
runs/eco_rev_b_routed). With the locked limits of commit 30dc05a, which add
the frozen die area as a ceiling, the whole runs of `tdq_slice`,
`sumbing_tdq` and `tdq_slice_revb` in the working build of commit 30dc05a
passed again (29, 30 and 30 checks; die areas 13,310.3 and 147,621.6 um2
against ceilings of 13,310.8 and 147,622.1 um2).
The `sumbing_tdq_revb` run in that build failed its `levels` and `record`
checks only, because the rev-B slice GDS had been streamed again (without
date stamps) after the slice's run, so no slice run had judged that file and
the slices' power did not join the top's; it was not run again. `make
signoff` now runs every step in one call and stops at the first miss, but
that single release call from a clean checkout has not been run on this
commit, so runs/signoff.csv still holds the rev-B figures of the superseded
98-gate ECO run and the figures below come from the earlier runs they name.
The SDC sets no slew limit on clock paths, so no own clock-slew check
applies; the sign-off command's clock slew check passes at both levels.

RTL freeze is declared (specification, section 17). The RTL, the bus order of
both levels and the outline are frozen: `make check-freeze` in CI compares the
RTL and pin lists with their manifest, and each level's sign-off bounds its die
as goals. Rev B, the late ECO in the slice's bank arbiter, is an RTL and
testbench patch in eco/ and a script on the routed slice and top, and leaves
the frozen sources as they are. `signoff/pending` lists no open item.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), and the review findings with their
covering tests in [doc/design_review.rst](doc/design_review.rst). Every run that
decided something has a record in [runs/](runs/runs.rst).

## Targets and results

The figures below come from the sign-off runs of commit 0a88743
(runs/signoff_clean_1), which equal those of the named records, and the
testbench figures from the bench of the same commit. The last column names the
run record. The SRAMs have typical Liberty only, so every timing figure that
rests on them is an estimate.

| Target | Limit | Slice | Top | Source |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | >= 0 | +12.2 ps | +45.3 ps | runs/slice_signoff_2, runs/top_ir_1 |
| Hold at FF, 8 ps | >= 0 | +8.5 ps | +7.7 ps | same |
| Flat timing, both levels | >= 0 | setup +10.5 ps, hold +7.7 ps | | runs/flat_timing_1 |
| Fabric clock 400 MHz, 75 ps | >= 0 | no hclk | within the top's figures | runs/top_ir_1 |
| Modes | func, shift | both timed | both timed | constraints/ |
| Dispatch, two-rank tokens | <= 2.0 cycles a block | | 2.000 | bench run workload |
| Store latency without contention | <= 14 cycles | | 13 | bench run latency |
| SLVT share | <= 28% | 15.0% | 1.9% (12.6% over all levels) | own checks on the routed levels |
| Starting utilization of the slice | 52% | 51.98% | | runs/own_checks_1 |
| Outline, frozen | about 2:1 | 54.054 x 246.24 um | 539.73 x 273.51 um (1.97:1) | specification, section 12 |
| die_area_um2 | | 13,310.3 | 147,621.6 | sign-off goals |
| Channels between slices | <= 12 um | | 11.90 um | runs/top_route_1 |
| Signal layers | slice M1-M6, top M1-M7 | M2-M6 | M1-M7 | runs/slice_signoff_1 |
| Static IR drop | 0.8% slice, 2.2% top, 3% both | 0.42% VDD, 0.49% VSS | 1.17% VDD, 1.16% VSS | runs/slice_signoff_2, runs/top_ir_1; both 1.59% and 1.65% |
| DRC, router markers, LVS | 0, 0, clean | 0, 0, clean | 0, 0, clean | runs/slice_signoff_1, runs/top_ir_1 |
| Placed cells, all levels | about 250,000 | 22,904 each | 40,160 | 223,392 in all (-10.6%), own checks |
| Mutants caught | 85% / 70% | 86.7% (slice draw) | 27 of 30, 19 of 20 | runs/slice_signoff_2, CI |
| Line and branch coverage | 90% | 97.2%, 95.1% | 98.8%, 97.8% | same runs |
| ECO size in the slice | < 1% of cells, about 40 to 80 gates, 2 flops | 68 gates, 1 flop and 1 port buffer added, 46 gates removed, 1 cell moved | 2 cells resized | runs/eco_rev_b_routed |
| Rev B sign-off | PASS | setup +12.2 ps, hold +7.9 ps | setup +26.5 ps, hold +7.7 ps | runs/eco_rev_b_routed |

The top's cell count includes 12,105 hold cells, 8,085 of them inserted by
hold repair (runs/clock_figures_1, Specification, section 14.6), and
`COMBINE_ADDERS` is 8 (runs/first_synthesis). The slice fed only at the top's
vias drops 0.55% on VDD and 0.60% on VSS, 1.73% and 1.75% with the top's
(runs/slice_feed_1). The own checks of rev B, now the whole rev-A list plus
the ECO size check, passed 10 of 10 in the working build; the IR split among
them read the failed `sumbing_tdq_revb` run above, whose drop leaves out the
slices' power, so that figure is not valid.

## Open items and known limits

- The rev-B slice's [frozen] table names the 46 removed rev-A gates one by
  one, which holds only while rev A is rebuilt with the same gate names.
- The SRAM models are typical only, so timing, power and IR drop through them
  are estimates.
- The sign-off DRC runs on a sample of windows (36 of 150 in the slice, 303 of
  1,512 in the top), and LVS traces metal to the cells' pins only.
- The release 1.0 run (one `make signoff` call on a clean checkout of both
  revisions, with its record, runs/signoff.csv from it, the release notes
  and the README's figures from it) has not been run; the figures above come
  from the runs they name.
- About 12,100 of the top's 40,160 cells are hold cells. Those on the input
  ports follow from the 5% derates against the ports' budgets; about 3,000
  on output, slice-to-top and register paths look surplus after extraction.
  Clocking the input port registers one buffer earlier would save about 950
  cells (Specification, section 14.6.4). Neither is done, since both change
  the frozen layout.
- The hand-off SPEF is the kit's one extraction model, which serves all three
  corners; the sign-off runs extract their own.
- Blocks with a single contribution run through combine at about half rate,
  because a slice's output buffer holds 4 beats.
- The placer packs the slice's combine cells below about 205 um, so the north
  40 um of each slice holds no logic.
- The Murphi models of the store were written alongside its RTL, not before.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the freeze
check, the sign-off command's lock, source and testbench checks on both levels
with coverage and mutants on the top, the slice's synthesis and layout through
placement, the equivalence proof of the placed slice against the RTL, the
early sign-off of both levels and the floorplan check. `make signoff` rebuilds every level from
the RTL to GDS, applies the rev-B ECO to the routed slice and top with its
equivalence proof, runs the whole sign-off of each level in both revisions,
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
