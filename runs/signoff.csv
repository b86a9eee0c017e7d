name,figure,value
slp_part,bench_function_ns,602.88
slp_part,cell_area_um2,3693.23
slp_part,core_area_um2,6465.65
slp_part,die_area_um2,6640.67
slp_part,excepted_endpoints,0
slp_part,exceptions,8
slp_part,hold_slack_ns,0.003606
slp_part,period_ns,0.941176
slp_part,power_mw,29.6615
slp_part,setup_slack_ns,0.033249
slp_part,synth_cells,17146
slp_part,timed_endpoints,34148
slp_part,wire_length_um,129553
slp_part_eco,bench_function_ns,602.88
slp_part_eco,cell_area_um2,3693.23
slp_part_eco,core_area_um2,6465.65
slp_part_eco,die_area_um2,6640.67
slp_part_eco,excepted_endpoints,0
slp_part_eco,exceptions,8
slp_part_eco,hold_slack_ns,0.004549
slp_part_eco,period_ns,0.941176
slp_part_eco,power_mw,29.6638
slp_part_eco,setup_slack_ns,0.033251
slp_part_eco,synth_cells,17152
slp_part_eco,timed_endpoints,34152
slp_part_eco,wire_length_um,129615
slp_top,bench_interval_cycles,128
slp_top,bench_latency_cycles,300
slp_top,bench_mbist_cycles,3355
slp_top,cell_area_um2,5239.51
slp_top,core_area_um2,67805
slp_top,die_area_um2,68403
slp_top,excepted_endpoints,6656
slp_top,exceptions,22
slp_top,hold_slack_ns,0.010252
slp_top,max_delays_ns,18.9412
slp_top,period_ns,0.941176
slp_top,power_mw,243.866
slp_top,setup_slack_ns,0.011128
slp_top,synth_cells,14375
slp_top,timed_endpoints,75116
slp_top,wire_length_um,694396
slp_top_eco,bench_interval_cycles,128
slp_top_eco,bench_latency_cycles,300
slp_top_eco,bench_mbist_cycles,3355
slp_top_eco,cell_area_um2,5239.51
slp_top_eco,core_area_um2,67805
slp_top_eco,die_area_um2,68403
slp_top_eco,excepted_endpoints,6660
slp_top_eco,exceptions,22
slp_top_eco,hold_slack_ns,0.010252
slp_top_eco,max_delays_ns,18.9412
slp_top_eco,period_ns,0.941176
slp_top_eco,power_mw,243.887
slp_top_eco,setup_slack_ns,0.011128
slp_top_eco,synth_cells,14337
slp_top_eco,timed_endpoints,75120
slp_top_eco,wire_length_um,694421
