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
qau_slice-eco1,bench_latency_cycles,10
qau_slice-eco1,bench_round_cycles,1034
qau_slice-eco1,cell_area_um2,1609.89
qau_slice-eco1,core_area_um2,20612.6
qau_slice-eco1,die_area_um2,21275.1
qau_slice-eco1,excepted_endpoints,0
qau_slice-eco1,exceptions,2
qau_slice-eco1,hold_slack_ns,0.006428
qau_slice-eco1,period_ns,0.909
qau_slice-eco1,power_mw,26.0589
qau_slice-eco1,setup_slack_ns,0.04417
qau_slice-eco1,synth_cells,7874
qau_slice-eco1,timed_endpoints,11776
qau_slice-eco1,wire_length_um,153244
qau_slice-eco2,bench_latency_cycles,10
qau_slice-eco2,bench_round_cycles,1034
qau_slice-eco2,cell_area_um2,1611.05
qau_slice-eco2,core_area_um2,20612.6
qau_slice-eco2,die_area_um2,21275.1
qau_slice-eco2,excepted_endpoints,0
qau_slice-eco2,exceptions,2
qau_slice-eco2,hold_slack_ns,0.006582
qau_slice-eco2,period_ns,0.909
qau_slice-eco2,power_mw,26.0628
qau_slice-eco2,setup_slack_ns,0.044296
qau_slice-eco2,synth_cells,7820
qau_slice-eco2,timed_endpoints,11786
qau_slice-eco2,wire_length_um,153411
qau_slice_1g2,bench_latency_cycles,10
qau_slice_1g2,bench_round_cycles,1034
qau_slice_1g2,cell_area_um2,1625.79
qau_slice_1g2,core_area_um2,20612.6
qau_slice_1g2,die_area_um2,21275.1
qau_slice_1g2,excepted_endpoints,0
qau_slice_1g2,exceptions,2
qau_slice_1g2,hold_slack_ns,0.007428
qau_slice_1g2,period_ns,0.833
qau_slice_1g2,power_mw,28.129
qau_slice_1g2,setup_slack_ns,0.06083
qau_slice_1g2,synth_cells,8113
qau_slice_1g2,timed_endpoints,11786
qau_slice_1g2,wire_length_um,154246
qau_top,bench_latency_cycles,10
qau_top,bench_round_cycles,1034
qau_top,cell_area_um2,4743.56
qau_top,core_area_um2,193697
qau_top,die_area_um2,198615
qau_top,excepted_endpoints,40
qau_top,exceptions,11
qau_top,hold_slack_ns,0.006729
qau_top,max_delays_ns,0.909
qau_top,period_ns,0.909
qau_top,power_mw,215.033
qau_top,setup_slack_ns,0.02132
qau_top,synth_cells,20730
qau_top,timed_endpoints,26216
qau_top,wire_length_um,321602
qau_top-eco1,bench_latency_cycles,10
qau_top-eco1,bench_round_cycles,1034
qau_top-eco1,cell_area_um2,4743.56
qau_top-eco1,core_area_um2,193697
qau_top-eco1,die_area_um2,198615
qau_top-eco1,excepted_endpoints,40
qau_top-eco1,exceptions,11
qau_top-eco1,hold_slack_ns,0.006729
qau_top-eco1,max_delays_ns,0.909
qau_top-eco1,period_ns,0.909
qau_top-eco1,power_mw,215.056
qau_top-eco1,setup_slack_ns,0.02132
qau_top-eco1,synth_cells,20730
qau_top-eco1,timed_endpoints,26216
qau_top-eco1,wire_length_um,321602
qau_top-eco2,bench_latency_cycles,10
qau_top-eco2,bench_round_cycles,1034
qau_top-eco2,cell_area_um2,4743.56
qau_top-eco2,core_area_um2,193697
qau_top-eco2,die_area_um2,198615
qau_top-eco2,excepted_endpoints,40
qau_top-eco2,exceptions,11
qau_top-eco2,hold_slack_ns,0.006729
qau_top-eco2,max_delays_ns,0.909
qau_top-eco2,period_ns,0.909
qau_top-eco2,power_mw,215.088
qau_top-eco2,setup_slack_ns,0.012152
qau_top-eco2,synth_cells,20730
qau_top-eco2,timed_endpoints,26232
qau_top-eco2,wire_length_um,321602
qau_top_1g2,bench_latency_cycles,10
qau_top_1g2,bench_round_cycles,1034
qau_top_1g2,cell_area_um2,5032.77
qau_top_1g2,core_area_um2,193697
qau_top_1g2,die_area_um2,198615
qau_top_1g2,excepted_endpoints,40
qau_top_1g2,exceptions,11
qau_top_1g2,hold_slack_ns,0.006312
qau_top_1g2,max_delays_ns,0.833
qau_top_1g2,period_ns,0.833
qau_top_1g2,power_mw,232.874
qau_top_1g2,setup_slack_ns,0.035937
qau_top_1g2,synth_cells,20723
qau_top_1g2,timed_endpoints,26874
qau_top_1g2,wire_length_um,387053
