name,figure,value
sumbing_tdq,bench_dispatch_cycles_per_block,2
sumbing_tdq,bench_store_latency_cycles,13
sumbing_tdq,cell_area_um2,5830.24
sumbing_tdq,core_area_um2,12327.3
sumbing_tdq,die_area_um2,147622
sumbing_tdq,excepted_endpoints,744
sumbing_tdq,exceptions,14
sumbing_tdq,hold_slack_ns,0.007718
sumbing_tdq,max_delays_ns,1
sumbing_tdq,period_ns,1
sumbing_tdq,power_mw,315.451
sumbing_tdq,setup_slack_ns,0.045342
sumbing_tdq,synth_cells,25160
sumbing_tdq,timed_endpoints,46298
sumbing_tdq,wire_length_um,348727
sumbing_tdq_revb,bench_dispatch_cycles_per_block,2
sumbing_tdq_revb,bench_store_latency_cycles,13
sumbing_tdq_revb,cell_area_um2,5830.22
sumbing_tdq_revb,core_area_um2,12327.3
sumbing_tdq_revb,die_area_um2,147622
sumbing_tdq_revb,excepted_endpoints,744
sumbing_tdq_revb,exceptions,14
sumbing_tdq_revb,hold_slack_ns,0.007718
sumbing_tdq_revb,max_delays_ns,1
sumbing_tdq_revb,period_ns,1
sumbing_tdq_revb,power_mw,315.576
sumbing_tdq_revb,setup_slack_ns,0.026535
sumbing_tdq_revb,synth_cells,25160
sumbing_tdq_revb,timed_endpoints,46314
sumbing_tdq_revb,wire_length_um,348726
tdq_slice,bench_dispatch_cycles_per_block,2
tdq_slice,bench_store_latency_cycles,13
tdq_slice,cell_area_um2,3940.59
tdq_slice,core_area_um2,12560.8
tdq_slice,die_area_um2,13310.3
tdq_slice,excepted_endpoints,0
tdq_slice,exceptions,2
tdq_slice,hold_slack_ns,0.008485
tdq_slice,period_ns,1
tdq_slice,power_mw,37.7076
tdq_slice,setup_slack_ns,0.012244
tdq_slice,synth_cells,19724
tdq_slice,timed_endpoints,24098
tdq_slice,wire_length_um,211603
tdq_slice_revb,bench_dispatch_cycles_per_block,2
tdq_slice_revb,bench_store_latency_cycles,13
tdq_slice_revb,cell_area_um2,3943.09
tdq_slice_revb,core_area_um2,12560.8
tdq_slice_revb,die_area_um2,13310.3
tdq_slice_revb,excepted_endpoints,0
tdq_slice_revb,exceptions,2
tdq_slice_revb,hold_slack_ns,0.007949
tdq_slice_revb,period_ns,1
tdq_slice_revb,power_mw,37.7232
tdq_slice_revb,setup_slack_ns,0.012232
tdq_slice_revb,synth_cells,19867
tdq_slice_revb,timed_endpoints,24102
tdq_slice_revb,wire_length_um,212312
