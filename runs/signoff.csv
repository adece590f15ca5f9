name,figure,value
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
