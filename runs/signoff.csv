name,figure,value
slp_part,bench_function_ns,602.88
slp_part,cell_area_um2,3643.92
slp_part,core_area_um2,6465.65
slp_part,die_area_um2,6640.67
slp_part,excepted_endpoints,0
slp_part,exceptions,8
slp_part,hold_slack_ns,0.006951
slp_part,period_ns,0.941176
slp_part,power_mw,29.7162
slp_part,setup_slack_ns,0.035342
slp_part,synth_cells,17146
slp_part,timed_endpoints,34148
slp_part,wire_length_um,127197
slp_part_1125,bench_function_ns,568.32
slp_part_1125,cell_area_um2,3678.8
slp_part_1125,core_area_um2,6465.65
slp_part_1125,die_area_um2,6640.67
slp_part_1125,excepted_endpoints,0
slp_part_1125,exceptions,8
slp_part_1125,hold_slack_ns,0.00772
slp_part_1125,period_ns,0.888889
slp_part_1125,power_mw,31.5037
slp_part_1125,setup_slack_ns,0.030514
slp_part_1125,synth_cells,17430
slp_part_1125,timed_endpoints,34148
slp_part_1125,wire_length_um,127256
slp_part_eco,bench_function_ns,602.88
slp_part_eco,cell_area_um2,3643.92
slp_part_eco,core_area_um2,6465.65
slp_part_eco,die_area_um2,6640.67
slp_part_eco,excepted_endpoints,0
slp_part_eco,exceptions,8
slp_part_eco,hold_slack_ns,0.006951
slp_part_eco,period_ns,0.941176
slp_part_eco,power_mw,29.7188
slp_part_eco,setup_slack_ns,0.035342
slp_part_eco,synth_cells,17152
slp_part_eco,timed_endpoints,34152
slp_part_eco,wire_length_um,127262
slp_top,bench_interval_cycles,128
slp_top,bench_latency_cycles,300
slp_top,bench_mbist_cycles,3355
slp_top,cell_area_um2,4947.48
slp_top,core_area_um2,67805
slp_top,die_area_um2,68403
slp_top,excepted_endpoints,6460
slp_top,exceptions,22
slp_top,hold_slack_ns,0.007139
slp_top,max_delays_ns,18.9412
slp_top,period_ns,0.941176
slp_top,power_mw,244.1
slp_top,setup_slack_ns,0.066005
slp_top,synth_cells,14543
slp_top,timed_endpoints,74984
slp_top,wire_length_um,695713
slp_top_1125,bench_interval_cycles,128
slp_top_1125,bench_latency_cycles,300
slp_top_1125,bench_mbist_cycles,3288
slp_top_1125,cell_area_um2,4995.05
slp_top_1125,core_area_um2,67805
slp_top_1125,die_area_um2,68403
slp_top_1125,excepted_endpoints,6460
slp_top_1125,exceptions,22
slp_top_1125,hold_slack_ns,0.009665
slp_top_1125,max_delays_ns,18.8889
slp_top_1125,period_ns,0.888889
slp_top_1125,power_mw,258.966
slp_top_1125,setup_slack_ns,0.08978
slp_top_1125,synth_cells,14516
slp_top_1125,timed_endpoints,74988
slp_top_1125,wire_length_um,701397
slp_top_eco,bench_interval_cycles,128
slp_top_eco,bench_latency_cycles,300
slp_top_eco,bench_mbist_cycles,3355
slp_top_eco,cell_area_um2,4955.79
slp_top_eco,core_area_um2,67805
slp_top_eco,die_area_um2,68403
slp_top_eco,excepted_endpoints,6348
slp_top_eco,exceptions,22
slp_top_eco,hold_slack_ns,0.008623
slp_top_eco,max_delays_ns,18.9412
slp_top_eco,period_ns,0.941176
slp_top_eco,power_mw,244.264
slp_top_eco,setup_slack_ns,0.053384
slp_top_eco,synth_cells,14509
slp_top_eco,timed_endpoints,74892
slp_top_eco,wire_length_um,694990
