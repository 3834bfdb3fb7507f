name,figure,value
fte_slice,bench_full_limit_1024_update_permille,500
fte_slice,bench_full_limit_64_create_permille,71
fte_slice,bench_full_limit_64_update_permille,500
fte_slice,bench_insert_latency_cycles,11
fte_slice,bench_slice_insert_permille,500
fte_slice,bench_slice_insert_worst_permille,151
fte_slice,bench_top_desc_permille,1000
fte_slice,cell_area_um2,5827.28
fte_slice,core_area_um2,17553.6
fte_slice,die_area_um2,18742.2
fte_slice,excepted_endpoints,0
fte_slice,exceptions,2
fte_slice,hold_slack_ns,0.002852
fte_slice,period_ns,0.909
fte_slice,power_mw,59.2257
fte_slice,setup_slack_ns,0.003737
fte_slice,synth_cells,37320
fte_slice,timed_endpoints,22364
fte_slice,wire_length_um,395365
fte_top,bench_insert_latency_cycles,11
fte_top,bench_slice_insert_permille,500
fte_top,bench_slice_insert_worst_permille,151
fte_top,bench_top_desc_permille,1000
fte_top,cell_area_um2,6014.18
fte_top,core_area_um2,249024
fte_top,die_area_um2,251316
fte_top,excepted_endpoints,174
fte_top,exceptions,14
fte_top,hold_slack_ns,0.010002
fte_top,max_delays_ns,0.909
fte_top,period_ns,0.909
fte_top,power_mw,483.058
fte_top,setup_slack_ns,0.008933
fte_top,synth_cells,27374
fte_top,timed_endpoints,33833
fte_top,wire_length_um,621392
