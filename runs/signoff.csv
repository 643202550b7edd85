name,figure,value
qau_slice,bench_latency_cycles,10
qau_slice,bench_round_cycles,1034
qau_slice,cell_area_um2,1608.82
qau_slice,core_area_um2,20612.6
qau_slice,die_area_um2,21275.1
qau_slice,excepted_endpoints,0
qau_slice,exceptions,2
qau_slice,hold_slack_ns,0.006433
qau_slice,period_ns,0.909
qau_slice,power_mw,26.0563
qau_slice,setup_slack_ns,0.053494
qau_slice,synth_cells,7804
qau_slice,timed_endpoints,11776
qau_slice,wire_length_um,153125
qau_top,bench_latency_cycles,10
qau_top,bench_round_cycles,1034
qau_top,cell_area_um2,4743.56
qau_top,core_area_um2,193697
qau_top,die_area_um2,198615
qau_top,excepted_endpoints,40
qau_top,exceptions,11
qau_top,hold_slack_ns,0.007211
qau_top,max_delays_ns,0.909
qau_top,period_ns,0.909
qau_top,power_mw,215.033
qau_top,setup_slack_ns,0.019412
qau_top,synth_cells,19945
qau_top,timed_endpoints,26216
qau_top,wire_length_um,327531
