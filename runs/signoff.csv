name,figure,value
sumbing_tdq,bench_dispatch_cycles_per_block,2
sumbing_tdq,bench_store_latency_cycles,13
sumbing_tdq,cell_area_um2,5588.73
sumbing_tdq,core_area_um2,12327.3
sumbing_tdq,die_area_um2,147622
sumbing_tdq,excepted_endpoints,744
sumbing_tdq,exceptions,14
sumbing_tdq,hold_slack_ns,0.006139
sumbing_tdq,max_delays_ns,1
sumbing_tdq,period_ns,1
sumbing_tdq,power_mw,270.511
sumbing_tdq,setup_slack_ns,0.109578
sumbing_tdq,synth_cells,25160
sumbing_tdq,timed_endpoints,46314
sumbing_tdq,wire_length_um,346802
sumbing_tdq_revb,bench_dispatch_cycles_per_block,2
sumbing_tdq_revb,bench_store_latency_cycles,13
sumbing_tdq_revb,cell_area_um2,5588.73
sumbing_tdq_revb,core_area_um2,12327.3
sumbing_tdq_revb,die_area_um2,147622
sumbing_tdq_revb,excepted_endpoints,744
sumbing_tdq_revb,exceptions,14
sumbing_tdq_revb,hold_slack_ns,0.006139
sumbing_tdq_revb,max_delays_ns,1
sumbing_tdq_revb,period_ns,1
sumbing_tdq_revb,power_mw,270.749
sumbing_tdq_revb,setup_slack_ns,0.109578
sumbing_tdq_revb,synth_cells,25160
sumbing_tdq_revb,timed_endpoints,46314
sumbing_tdq_revb,wire_length_um,346802
tdq_slice,bench_dispatch_cycles_per_block,2
tdq_slice,bench_store_latency_cycles,13
tdq_slice,cell_area_um2,4069.76
tdq_slice,core_area_um2,12560.8
tdq_slice,die_area_um2,13310.3
tdq_slice,excepted_endpoints,0
tdq_slice,exceptions,2
tdq_slice,hold_slack_ns,0.008443
tdq_slice,period_ns,1
tdq_slice,power_mw,32.0422
tdq_slice,setup_slack_ns,0.037849
tdq_slice,synth_cells,20010
tdq_slice,timed_endpoints,24128
tdq_slice,wire_length_um,210811
tdq_slice_revb,bench_dispatch_cycles_per_block,2
tdq_slice_revb,bench_store_latency_cycles,13
tdq_slice_revb,cell_area_um2,4069.76
tdq_slice_revb,core_area_um2,12560.8
tdq_slice_revb,die_area_um2,13310.3
tdq_slice_revb,excepted_endpoints,0
tdq_slice_revb,exceptions,2
tdq_slice_revb,hold_slack_ns,0.008453
tdq_slice_revb,period_ns,1
tdq_slice_revb,power_mw,32.0719
tdq_slice_revb,setup_slack_ns,0.029161
tdq_slice_revb,synth_cells,19708
tdq_slice_revb,timed_endpoints,24128
tdq_slice_revb,wire_length_um,212372
