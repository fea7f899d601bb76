name,figure,value
trg_slice,bench_cycles,3002
trg_slice,bench_edges_per_cycle,8
trg_slice,bench_latency_cycles,13
trg_slice,cell_area_um2,4071.83
trg_slice,core_area_um2,8397.5
trg_slice,die_area_um2,8823.23
trg_slice,excepted_endpoints,0
trg_slice,exceptions,1
trg_slice,hold_slack_ns,0.011602
trg_slice,period_ns,0.941
trg_slice,power_mw,22.4024
trg_slice,setup_slack_ns,0.032945
trg_slice,synth_cells,28064
trg_slice,timed_endpoints,13094
trg_slice,wire_length_um,159946
