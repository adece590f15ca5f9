# sumbing-tdq

sumbing-tdq is the MoE token dispatch quantizer and combine engine of one
scale-up port group of a training accelerator, built in ASAP7 for 1.0 GHz and 1.1 GHz at
SS, 0.63 V, 100 C. Dispatch takes BF16 tokens on a 1024-bit stream, gives each
128-element block a power-of-two UE8M0 scale, rounds its elements to E4M3 and
holds them in a packet store of 32 SRAM banks, which the network interface
reads once per destination over two 512-bit egress ports. The top gives every
token a receive slot in each of its destination ranks by prefix sum and emits
one descriptor per rank. Combine takes the returned FP8 blocks, dequantizes and
weights them, accumulates them in FP32 and emits BF16. Eight identical slices
(`tdq_slice`, hardened once) stand side by side under one top (`sumbing_tdq`).

![The routed top with its eight slices](doc/sumbing_tdq.png)

**Status: release 1.5, short two-rank tokens at full dispatch rate and
rev B's one-beat hold, on a new layout of the top and a new metal-only
rev B. Rev A at both levels and the rev-B slice give SIGNOFF PASS at
1.0 GHz and at 1.1 GHz; the rev-B top gives SIGNOFF OPEN at both grades on
one tool fault.**

Release 1.5 mends two faults of the design and two checks of the top's flow:

- Two-rank tokens of one and two blocks took 4.250 and 2.375 cycles a
  block, where the requirement asks for 2.0 at every size; the workload run
  measured 56-block tokens alone. It now measures tokens of 1, 2, 3, 7, 56
  and 64 blocks and reports the worst. A routing buffer lets the descriptor
  engine start the next token at the last descriptor of the one before, the
  pending-token queue holds 16 tokens and each egress port eight release
  requests, so every size runs at 2.000 (runs/dispatch_rate_1). The top was
  laid out again on this RTL; the rev-A slice's RTL, netlist and GDS are
  release 1.4's.
- Rev B held dispatch for 12 to 13 cycles at each read that met the write
  stream, where the requirement holds it for the beat whose write loses its
  bank. The rev-B patch now holds one beat for each such cycle, and its
  metal-only change wires 90 spares of the rev-A slice's pool.
- The top's detailed routing starts only within 10 ps of met setup on the
  global routes, in place of 250 ps for a reason that no longer held, and
  the top's floorplan check is a step of `make signoff`.

The figures below come from the sign-off runs of all eight configurations
(`--record`, which wrote runs/signoff.csv) and the other steps of
`make signoff`, run by make in one build folder begun empty, on the files of
commit 027e8aa (run record runs/release_1_5). The release call, one
`make signoff` under the release bars on a clean clone of commit d34646a
with an empty build folder and HOME unset, passed its 26 steps in 150
minutes and gave the same figures, each sign-off's record item passing
against runs/signoff.csv (run record runs/release_1_5, section 5). CI
(`.ci/run` on a clean clone with HOME unset) passed on commit d34646a in
18.5 minutes, 15 of 15 steps; later commits change documents and run
records only. The release notes
are in [doc/release_1.5.rst](doc/release_1.5.rst).

The rev-B top's own layout equals rev A's byte for byte, and the sign-off's
frozen check refuses a start layout equal to the final one ("frozen.start is
the final layout itself"). That item is on `signoff/pending` at both grades
as a tool fault, `make check-top-frozen` compares the two layouts in its
place, and the rev-B tops are run without the release bars, which admit no
open item; every other check of them passed.

Release 1.4 (commit 448c080, call 1 of runs/release_1_4) read every
hand-off view of both revisions back against its layout (`make readback`):
models written on each level's sign-off extraction with their constraint
tables timed on the layout, the top's LEF with pin access, and packages
that time each level alone as its sign-off did. Its release notes are in
[doc/release_1.4.rst](doc/release_1.4.rst).

Release 1.3 (commit d826fa0, release call 3 of runs/release_1_3) added the
1.1 GHz grade: `clk` at 0.909 ns and `hclk` at 2.2725 ns, one layout of each
revision closed at 0.909 ns and signed off at both periods, in eight
configurations (`tdq_slice`, `sumbing_tdq`, `tdq_slice_revb`,
`sumbing_tdq_revb` and the same names with `_1100`). Each SDC takes the
grade's periods and budgets from the configuration's mode variables, and
the slice's strip budget is 510 ps at 1.1 GHz (specification, section
14.7). Its release notes are in [doc/release_1.3.rst](doc/release_1.3.rst).

Release 1.2 (commit e74eb3d) signed off rev A at both levels and the rev-B
slice at 1.0 GHz, with rev B as a metal-only rewiring of a spare pool in the
rev-A slice; the rev-B top's frozen check is the same tool fault as now.
Its release notes are in [doc/release_1.2.rst](doc/release_1.2.rst) and its
run record in runs/release_1_2. Release 1.2 and the earlier releases are
rebuilt from their commits in a clone with no sign-off lock beside it,
since the lock now holds the 1.1 GHz limits, which they predate: `git clone`,
`git checkout e74eb3d` (or f99f947, ace5e17) and `make signoff` in a clean
build folder. There the sign-off takes its lock check as not applicable.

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
[doc/release_1.1.rst](doc/release_1.1.rst). Release 1.1 stays buildable from
its commit, in a clone with no sign-off lock beside it.

Release 1.0 is commit ace5e17 (release notes in
[doc/release_1.0.rst](doc/release_1.0.rst), run record runs/release_1_0). It
stays buildable from its commit, in a clone with no sign-off lock beside it,
since it needs no file outside its own commit. Its release runs did so twice (runs/release_1_0); it was not built
again for release 1.1.

RTL freeze is declared (specification, section 17). The RTL, the bus order of
both levels and the outline are frozen: `make check-freeze` in CI compares the
RTL and pin lists with their manifest, the locked limits bound each level's die
area, and each level's sign-off bounds its width and height as goals. Release
1.1 changed the frozen RTL in the SRAM wrappers, and release 1.5 in the top's
dispatch path, each with its reason in section 17.1 and the manifest renewed.
`make handoff` holds both levels' LEF pins, outline and pin order to release
1.0's. Rev B, the late ECO in the slice's bank arbiter and the write queue's
hold, is an RTL and testbench patch in eco/ and a metal-only rewiring of the
routed slice's spares, and leaves the frozen sources as they are. No script or
patch of an earlier ECO became unused with this release's layout: rev B's
patch and its ECO stage serve the new rev B. `signoff/pending` lists three
items: the rev-B top's frozen check at each grade, as a tool fault, and the
own checks' one miss, `package_flat` (below).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), and the review findings with their
covering tests in [doc/design_review.rst](doc/design_review.rst). Every run that
decided something has a record in [runs/](runs/runs.rst).

## Targets and results

The figures below come from release 1.5's sign-off runs, whose figures
runs/signoff.csv holds, and from the other steps of `make signoff` in the
same build, on the files of commit 027e8aa (runs/release_1_5). Each
routed layout is signed off at both grades: 1.0 GHz (`clk` 1.000 ns, `hclk`
2.5 ns) and 1.1 GHz (`clk` 0.909 ns, `hclk` 2.2725 ns). Timing is the worst
slack over both modes, setup at SS and hold at FF. The SRAMs have typical
Liberty only, so every timing, power and IR figure that rests on them is an
estimate. Cell counts give the spare pool apart.

| Target | Limit | Slice, 1.0 / 1.1 GHz | Top, 1.0 / 1.1 GHz | Source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps | >= 0 | +59.5 / +26.1 ps | +118.7 / +27.7 ps | sign-off |
| Hold at FF, 8 ps | >= 0 | +3.9 / +3.9 ps | +6.0 / +6.0 ps | sign-off |
| Rev B setup | >= 0 | +59.4 / +26.1 ps | +118.7 / +27.7 ps | sign-off |
| Rev B hold | >= 0 | +3.9 / +3.9 ps | +6.0 / +6.0 ps | sign-off |
| Rev-B trial on rev A's pool, at 0.909 ns | >= 0 | +15.2 ps setup at SS, +2.2 ps hold at FF | | own check (make revb-trial) |
| Flat timing, both levels | >= 0 | setup +116.6 / +25.6 ps in rev A and +109.4 / +18.4 ps in rev B (at `desc_valid`), hold +7.6 ps at SS and +5.1 ps at FF at both grades | | own check, both revisions and grades |
| Store-high broadcast in rev A, at 0.909 ns | >= 0 | +155.9 ps setup, +37.0 ps hold | +200.7 ps, +93.9 ps | own check |
| Fabric clock, 75 ps | >= 0 | no hclk | within the top's figures | sign-off |
| Modes | func, shift | both timed | both timed | constraints/ |
| Dispatch, two-rank tokens of 1 to 64 blocks | <= 2.0 cycles a block | | 2.000 at both grades, the worst of 1, 2, 3, 7, 56 and 64 blocks | bench run workload |
| Store latency without contention | <= 14 cycles | | 13 at both grades | bench run latency |
| Power on the sign-off workload | | 29.99 / 31.65 mW | 254.76 / 269.50 mW with the slices | sign-off, on the workload run of 6,590 cycles (2,555 before release 1.5, so not comparable with earlier releases) |
| SLVT share | <= 28% | 27.64% | 3.81%, 23.45% over all levels | own checks |
| Starting utilization of the slice | 52% | 52.31% | | own checks |
| Outline, frozen | about 2:1 | 54.054 x 246.24 um | 539.73 x 273.51 um (1.97:1) | specification, section 12 |
| die_area_um2 | 13,310.8 / 147,622.1 um2 | 13,310.3 | 147,621.6 | sign-off goals |
| Channels between slices | <= 12 um | | 11.90 um | own checks |
| Signal layers | slice M1-M6, top M1-M7 | M2-M6 | M2-M7 | sign-off |
| Static IR drop, sign-off feed | 0.8% slice, 2.2% top | 0.47% / 0.51% VDD, 0.32% / 0.35% VSS | 0.93% / 0.99% VDD, 1.15% / 1.24% VSS | sign-off |
| Static IR drop, both levels | 3% each rail | slice fed at the top's vias 0.49% / 0.53% VDD, 0.37% / 0.40% VSS | sums 1.42% / 1.52% VDD, 1.51% / 1.64% VSS | own checks |
| DRC, router markers, LVS | 0, 0, clean | 0, 0, clean | 0, 0, clean | sign-off (sampled windows, pins) |
| Placed cells, all levels | about 250,000 | 24,533 each, 388 of them spare and tie cells | 41,891, 10,115 of them hold cells | 238,155 in all (-4.7%), own checks |
| SRAM macros | 40 | 5 each | | 40 in all |
| Spare pool | about 1 to 1.5% of the slice, twice the patch's need beside the arbiter | 344 SLVT and LVT spares (1.40%) and 44 tie cells; twice the need of every master used | none needed | specification, section 16.1; make revb-trial |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 19 | 26, 19 | sign-off |
| Line and branch coverage | 90% | 97.7%, 95.6% | 99.0%, 98.1% | sign-off |
| ECO size | about 40 to 80 gates, 2 flops, metal only | 90 spares, no flop; 0 cells added, removed, moved or resized | 0 cells changed | own checks, sign-off frozen |
| Mask layers that rev B changes | | M1-M6, V1-V5 | the same, inside the slices | own check (make gds-layers) |
| Timing models against the layouts, both revisions | optimism <= 5 ps at every port and corner | +0.6 ps setup, +0.0 ps hold at worst (SS); rev B within 0.1 ps of rev A | +2.3 ps setup (`scan_in[2]`, SS), +0.4 ps hold; 2.1 ps at worst in OpenSTA | read-back (make check-model-readback), specification, section 14.8 |
| Fast model's clock-to-output below the slow one's | every output | 316 of 316 | 2,337 of 2,337 | read-back |
| Each level timed from its package alone, both grades, modes and corners | within 1 ps of its sign-off | within 0.001 ps at 24 figures a revision | within 0.001 ps at 24 figures a revision | read-back (make check-package) |
| Top timed flat from the package | the flat timing check's figures within 1 ps | | within 0.9 ps, but func setup up to 5.6 ps apart at both grades (listed) | read-back, row `package_flat` on signoff/pending |
| Top LEF against its DEF and GDS | outline, pins, blockages but pin access, M9 supply pins | | 14 of 14 items in both revisions, rev B equal to rev A | read-back (make check-lef-readback) |
| Merged GDS read by KLayout | one top cell, every cell with layout, kit layers | one top cell, the SRAMs referenced without layout | the same | read-back |

The top holds 10,115 hold cells, most of them to give the input, output and
slice-launched ends the hold slack that flat timing needs at FF
(specification, section 14.6.3). The slice's SRAM clock pins stay driven by
their gates alone. runs/signoff.csv holds the figures of the eight
configurations, written by the record runs.

## Open items and known limits

- The rev-B top's frozen check is open as a tool fault at both grades: the
  sign-off stops with "frozen.start is the final layout itself" because
  rev B leaves the top's own layout unchanged. `make check-top-frozen`
  stands in for it, and the rev-B tops are run without the release bars
  (runs/revb_pool_1, section 5). Version 1.6d of the sign-off still stops
  so; the rev-B top runs of release 1.5 tried it again.
- The rev-B patch wires 90 spares, 10 over the 80 expected, because the
  1.1 GHz synthesis of rev A changed the nets that it can reuse and its
  cones from a synthesis onto the pool's masters run up to 14 gates deep.
  The trial meets setup by 15.2 ps at 0.909 ns and hold by 2.2 ps at FF,
  with 150 ps of setup uncertainty reserved in rev A's flow on every end
  that the arbiter's rule changes; the write queue's hold register, whose
  input rev B also changes, has no such reserve. The patcher's delay
  estimate for choosing among rev-A nets (30 ps a gate level, 1 ps a um)
  was set from one failing path and not fitted further, and its choice of
  spares does not weigh a gate's late inputs (runs/fast_grade_1, section
  3).
- The slice's SLVT share is 27.64%, 0.36 points under the 28% bar: the
  1.1 GHz synthesis and repair took it from 21.18%, and the pool's 324
  SLVT gates count in it. A later change that needs more SLVT cells in
  the slice has about 88 cells of room.
- The slice's hold is met with +3.9 ps at FF, at
  a slice input (`disp_data[109]`) whose budget has no minimum delay; flat
  timing, which sees the top's real path to that pin, meets hold with
  +5.1 ps at FF and +6.8 ps at SS at both grades.
- The top holds 10,115 hold cells (8,021 in release 1.2); most of them
  only give the input, output and slice-launched ends the hold slack that
  flat timing needs at FF, where it counts the port budgets from a slice
  register about 30 ps later than the top's own reference. The flow reads
  those ends lower than the sign-off does, so the 42 ps output margin
  took about 2,000 outputs to close 30 (specification, section 14.6.3;
  runs/fast_grade_1, section 4).
- The slice's IR drop (0.45% / 0.49% on VDD at 1.0 / 1.1 GHz) is above
  release 1.1's (0.38%), within its 0.8%. Repair buffers that placement
  puts at row ends beside the SRAMs, on rail stretches fed from one side,
  set the worst nodes, and no stage keeps them off those row ends
  (runs/revb_pool_2, section 7).
- Six mutants survive within the bars: one in the slice's draw (30 of 30
  and 19 of 20 caught) and five in the top's (26 of 30, the bar itself, and
  19 of 20). Five are release 1.0's mutations, with the reason why no port
  can show them in runs/release_1_0, section 8. The sixth is new with the
  token queue's change: bit 1 of the reset value of a `committed_q` entry
  inverted. An entry's count is written to zero when a token is pushed into
  it, before anything reads it, so no port can show the mutant; the same
  mutation on the push write fails eight of the ten bench runs and stops a
  ninth without a verdict, and on the reset write passes all ten
  (runs/dispatch_rate_1). The sign-off command's proof did not settle
  these, so they stay survivors.
- Clocking the top's input port registers ahead of the mean was tried on
  release 1.0's placed top and not taken, because it left the input setup
  with about 1 ps (specification, section 14.6.5).
- The SRAM models are typical only, so timing, power and IR drop through them
  are estimates.
- The sign-off DRC runs on a sample of windows (36 of 150 in the slice, 303 of
  1,512 in the top), and LVS traces metal to the cells' pins only.
- The hand-off SPEF is the sign-off run's extraction with the kit's one
  model, which serves all three corners.
- Blocks with a single contribution run through combine at about half rate,
  because a slice's output buffer holds 4 beats.
- The Murphi models of the store were written alongside its RTL, not before.
- The top timed flat from its package reads func setup up to 5.6 ps
  apart from the flat timing check at both grades: the package's SDC
  counts the top's budgets from the register that the top's sign-off
  chose, the flat check from the mean over both levels' registers. The row
  `package_flat` on `signoff/pending` lists it.
- A parent's driver sees a model's whole pin capacitance, where the layout
  shields part of it behind the wire: through the slice's model the top's
  tree would read the slice's `clk` pin up to 7.8 ps later at SS (4.5 ps at
  FF) than flat. The read-back reports this with the SDC's drivers and does
  not judge it; flat timing, which reads the slices' netlists, covers the
  top's paths (doc/integration.rst, section 4.8).
- The top's hand-off models are written with the slices' flow models inside,
  so the top's `scan_in` arcs, whose chains enter the slices, read up to
  2.2 ps optimistic against the slices' hand-off models.
- The kit ships its SRAMs without layout, so the merged GDS references
  `fakeram_256x64` and `fakeram7_64x21` without defining them.
- One-block tokens run two loops of the store at exactly the dispatch rate,
  with no margin: each egress request port takes one request every two
  cycles and the ring tail frees one token every second cycle
  (specification, section 3.4).
- The workload run, whose activity gives every power and IR figure, is
  6,590 cycles of mostly short tokens from release 1.5 on, against 2,555
  cycles of 56-block tokens with combine traffic before, so power figures
  of this release are not comparable with earlier ones.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the freeze
check, the self-tests of the GDS layer comparison and of the pool's count
against the patch's need, the speed grades' check with its self-test, the
read-back's self-tests on small generated blocks (a model read-back that
must fail on a slow model standing as the fast one and on an optimistic
arc, a LEF read-back that must fail on a moved pin and a removed blockage,
and a GDS read that must fail on a foreign layer, a missing or empty cell
and a second top cell), the
sign-off command's lock, source and testbench checks on both levels
with coverage and mutants on the top and the top's at 1.1 GHz, the slice's synthesis and layout through
placement, the equivalence proof of the placed slice against the RTL, the
early sign-off of both levels and the floorplan check. `make signoff` runs the
bench with its SRAM clock checker, rebuilds every level from
the RTL to GDS at the 1.1 GHz grade with the slice's spare pool, makes the trial of rev B on the
routed slice and counts the pool beside the arbiter against the patch's
need before rev A is accepted, runs the top's floorplan check once the top
is routed, times the store-high broadcast,
applies the metal-only rev-B patch to the routed slice with its equivalence
proof, compares the rev-B top with rev A's and the GDS layers of both
revisions, runs the whole sign-off of each level in both revisions at both
grades under the release bars (the rev-B tops without them, for their tool
fault), the rev-B bench, the project's own checks of both revisions (with the ECO
size and the slice's drop at its real feed; flat timing, the IR sums and the
feed at both grades), the clock figures at both grades, the SRAM
clock pins and the hold cells, gathers the hand-off views, and reads both
revisions' packages back (`make readback`: the models against the layouts
in the layout tool and in OpenSTA, the top's LEF against its DEF and GDS,
each level timed from its package alone and the top flat, the GDS read, and
each check's failing cases on the real package); it stops at the first step that fails. `make handoff` alone
puts them in `build/handoff/rev_a` and `build/handoff/rev_b`: the merged GDS,
each level's LEF abstract and Liberty timing model at the slow, typical and
fast corners, routed netlists, SPEF, both modes' SDC with each grade's
figures for them (`grade_1000.tcl`, `grade_1100.tcl`) and the pin order of
both edges, with their SHA-256 sums. The models and the SPEF come from each
level's sign-off run, and each SDC of a mode and corner names the reference
register that the sign-off chose, so the packages build after the sign-off
runs. The GDS carries no date stamp, so its sums stay put over rebuilds. `make model` runs the Murphi models, outside CI.

The project needs the sign-off command `signoff` (version 1.6d), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and KLayout for
pictures, the GDS merge and the read-back, OpenSTA (`sta`) for the packages'
timing, Verilator, Debian's rumur for the protocol models,
and the team's synthesis, layout, simulation and equivalence tools; which tool
runs each step, and their versions, are listed in
[tools/README.rst](tools/README.rst).
