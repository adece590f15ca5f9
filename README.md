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

**Status: not signed off as a whole.** The slice (`tdq_slice`) is signed off:
its whole run gave SIGNOFF PASS on the sources of commit 64dec30
(runs/slice_signoff_2). The top is routed to GDS around the eight routed
slices. Its whole run failed slack on the asynchronous reset's bound alone, a
constraint fault that is fixed and passes in a run of the timing checks, and
its `levels` check has not yet seen the slice's passing run, because the top's
whole run has not been repeated. The late ECO (rev B) exists as an RTL and
testbench patch with its own bench run; the routed ECO and its sign-off are
not done, and RTL freeze is not declared yet. Every open item, with its figure
and cause, is in `signoff/pending`.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), and the review findings with their
covering tests in [doc/design_review.rst](doc/design_review.rst). Every run that
decided something has a record in [runs/](runs/runs.rst).

## Targets and results

The layout figures below were measured on the sources of commit 73b1a6f, and
the top's slack again after the reset constraint of commit 64dec30; the
testbench figures come from the bench of commit 64dec30. The last column names
the run record. The SRAMs have typical Liberty only, so every
timing figure that rests on them is an estimate.

| Target | Limit | Slice | Top | Source |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | >= 0 | +12.2 ps | +44.9 ps | runs/slice_signoff_1, runs/top_route_1 and runs/top_rst_n_bound |
| Hold at FF, 8 ps | >= 0 | +8.5 ps | +7.7 ps | same |
| Fabric clock 400 MHz, 75 ps | >= 0 | no hclk | within the top's figures | runs/top_route_1 |
| Modes | func, shift | both timed | both timed | constraints/ |
| Dispatch, two-rank tokens | <= 2.0 cycles a block | | 2.000 | bench run workload |
| Store latency without contention | <= 14 cycles | | 13 | bench run latency |
| SLVT share | <= 28% | 15.0% | 0.7% (placed) | runs/slice_signoff_1, runs/own_checks_1 |
| Starting utilization of the slice | 52% | 51.98% | | runs/own_checks_1 |
| Outline | about 2:1 | 54.05 x 246.24 um | 539.73 x 273.51 um (1.97:1) | runs/top_route_1 |
| Channels between slices | <= 12 um | | 11.90 um | runs/top_route_1 |
| Signal layers | slice M1-M6, top M1-M7 | M2-M6 | M1-M7 | runs/slice_signoff_1 |
| Static IR drop | 0.8% slice, 2.2% top | 0.49% | 1.05% VDD, 0.91% VSS | runs/slice_route_3, runs/top_route_1 |
| DRC, router markers, LVS | 0, 0, clean | 0, 0, clean | 0, 0, clean | runs/slice_signoff_1, runs/top_route_1 |
| Placed cells, all levels | about 250,000 | 22,904 each | 43,659 | 226,891 in all (-9%) |
| Mutants caught | 85% / 70% | 86.7% (slice draw) | 27 of 30, 19 of 20 | runs/slice_signoff_2, CI |
| Line and branch coverage | 90% | 97.2%, 95.1% | 98.8%, 97.8% | same runs |
| ECO size in the slice | < 1% of cells | 2 gates more in the arbiter, 1 flop | | runs/eco_rev_b_rtl (synthesis only) |

The top's cell count includes about 15,600 hold buffers on its input ports
(runs/top_route_1), and `COMBINE_ADDERS` is 8 (runs/first_synthesis).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, source and testbench checks on both levels with coverage and
mutants on the top, the slice's synthesis and layout through placement, the
equivalence proof of the placed slice against the RTL, the early sign-off of
both levels and the floorplan check. `make signoff` rebuilds every level from
the RTL to GDS, runs the whole sign-off of each, the rev-B bench and the
project's own checks. `make model` runs the Murphi models, outside CI.

The project needs the sign-off command `signoff` (version 1.6d), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and KLayout for
pictures and the GDS merge, Verilator, Debian's rumur for the protocol models,
and the team's synthesis, layout, simulation and equivalence tools; which tool
runs each step, and their versions, are listed in
[tools/README.rst](tools/README.rst).
