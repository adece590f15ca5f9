name,figure,value
sumbing_tdq,bench_dispatch_cycles_per_block,2
sumbing_tdq,bench_store_latency_cycles,13
sumbing_tdq,cell_area_um2,6272.62
sumbing_tdq,core_area_um2,12327.3
sumbing_tdq,die_area_um2,147622
sumbing_tdq,excepted_endpoints,752
sumbing_tdq,exceptions,14
sumbing_tdq,hold_slack_ns,0.006013
sumbing_tdq,max_delays_ns,1
sumbing_tdq,period_ns,1
sumbing_tdq,power_mw,254.758
sumbing_tdq,setup_slack_ns,0.118697
sumbing_tdq,synth_cells,28267
sumbing_tdq,timed_endpoints,49252
sumbing_tdq,wire_length_um,379191
sumbing_tdq_1100,bench_dispatch_cycles_per_block,2
sumbing_tdq_1100,bench_store_latency_cycles,13
sumbing_tdq_1100,cell_area_um2,6272.62
sumbing_tdq_1100,core_area_um2,12327.3
sumbing_tdq_1100,die_area_um2,147622
sumbing_tdq_1100,excepted_endpoints,752
sumbing_tdq_1100,exceptions,14
sumbing_tdq_1100,hold_slack_ns,0.006013
sumbing_tdq_1100,max_delays_ns,0.909
sumbing_tdq_1100,period_ns,0.909
sumbing_tdq_1100,power_mw,269.502
sumbing_tdq_1100,setup_slack_ns,0.027697
sumbing_tdq_1100,synth_cells,28267
sumbing_tdq_1100,timed_endpoints,49252
sumbing_tdq_1100,wire_length_um,379191
sumbing_tdq_revb,bench_dispatch_cycles_per_block,2
sumbing_tdq_revb,bench_store_latency_cycles,13
sumbing_tdq_revb,cell_area_um2,6272.62
sumbing_tdq_revb,core_area_um2,12327.3
sumbing_tdq_revb,die_area_um2,147622
sumbing_tdq_revb,excepted_endpoints,752
sumbing_tdq_revb,exceptions,14
sumbing_tdq_revb,hold_slack_ns,0.006013
sumbing_tdq_revb,max_delays_ns,1
sumbing_tdq_revb,period_ns,1
sumbing_tdq_revb,power_mw,255.035
sumbing_tdq_revb,setup_slack_ns,0.118702
sumbing_tdq_revb,synth_cells,28267
sumbing_tdq_revb,timed_endpoints,49252
sumbing_tdq_revb,wire_length_um,379191
sumbing_tdq_revb_1100,bench_dispatch_cycles_per_block,2
sumbing_tdq_revb_1100,bench_store_latency_cycles,13
sumbing_tdq_revb_1100,cell_area_um2,6272.62
sumbing_tdq_revb_1100,core_area_um2,12327.3
sumbing_tdq_revb_1100,die_area_um2,147622
sumbing_tdq_revb_1100,excepted_endpoints,752
sumbing_tdq_revb_1100,exceptions,14
sumbing_tdq_revb_1100,hold_slack_ns,0.006013
sumbing_tdq_revb_1100,max_delays_ns,0.909
sumbing_tdq_revb_1100,period_ns,0.909
sumbing_tdq_revb_1100,power_mw,269.806
sumbing_tdq_revb_1100,setup_slack_ns,0.027702
sumbing_tdq_revb_1100,synth_cells,28267
sumbing_tdq_revb_1100,timed_endpoints,49252
sumbing_tdq_revb_1100,wire_length_um,379191
tdq_slice,bench_dispatch_cycles_per_block,2
tdq_slice,bench_store_latency_cycles,13
tdq_slice,cell_area_um2,4116.65
tdq_slice,core_area_um2,12560.8
tdq_slice,die_area_um2,13310.3
tdq_slice,excepted_endpoints,0
tdq_slice,exceptions,2
tdq_slice,hold_slack_ns,0.003909
tdq_slice,period_ns,1
tdq_slice,power_mw,29.9942
tdq_slice,setup_slack_ns,0.059486
tdq_slice,synth_cells,20313
tdq_slice,timed_endpoints,24128
tdq_slice,wire_length_um,211298
tdq_slice_1100,bench_dispatch_cycles_per_block,2
tdq_slice_1100,bench_store_latency_cycles,13
tdq_slice_1100,cell_area_um2,4116.65
tdq_slice_1100,core_area_um2,12560.8
tdq_slice_1100,die_area_um2,13310.3
tdq_slice_1100,excepted_endpoints,0
tdq_slice_1100,exceptions,2
tdq_slice_1100,hold_slack_ns,0.003909
tdq_slice_1100,period_ns,0.909
tdq_slice_1100,power_mw,31.654
tdq_slice_1100,setup_slack_ns,0.026091
tdq_slice_1100,synth_cells,20313
tdq_slice_1100,timed_endpoints,24128
tdq_slice_1100,wire_length_um,211298
tdq_slice_revb,bench_dispatch_cycles_per_block,2
tdq_slice_revb,bench_store_latency_cycles,13
tdq_slice_revb,cell_area_um2,4116.65
tdq_slice_revb,core_area_um2,12560.8
tdq_slice_revb,die_area_um2,13310.3
tdq_slice_revb,excepted_endpoints,0
tdq_slice_revb,exceptions,2
tdq_slice_revb,hold_slack_ns,0.00386
tdq_slice_revb,period_ns,1
tdq_slice_revb,power_mw,30.0288
tdq_slice_revb,setup_slack_ns,0.059412
tdq_slice_revb,synth_cells,20548
tdq_slice_revb,timed_endpoints,24128
tdq_slice_revb,wire_length_um,213021
tdq_slice_revb_1100,bench_dispatch_cycles_per_block,2
tdq_slice_revb_1100,bench_store_latency_cycles,13
tdq_slice_revb_1100,cell_area_um2,4116.65
tdq_slice_revb_1100,core_area_um2,12560.8
tdq_slice_revb_1100,die_area_um2,13310.3
tdq_slice_revb_1100,excepted_endpoints,0
tdq_slice_revb_1100,exceptions,2
tdq_slice_revb_1100,hold_slack_ns,0.00386
tdq_slice_revb_1100,period_ns,0.909
tdq_slice_revb_1100,power_mw,31.6921
tdq_slice_revb_1100,setup_slack_ns,0.026078
tdq_slice_revb_1100,synth_cells,20548
tdq_slice_revb_1100,timed_endpoints,24128
tdq_slice_revb_1100,wire_length_um,213021
