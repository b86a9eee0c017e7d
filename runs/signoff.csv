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
slp_top,bench_interval_cycles,128
slp_top,bench_latency_cycles,300
slp_top,bench_mbist_cycles,3355
slp_top,cell_area_um2,4986.2
slp_top,core_area_um2,67805
slp_top,die_area_um2,68403
slp_top,excepted_endpoints,6752
slp_top,exceptions,22
slp_top,hold_slack_ns,0.007042
slp_top,max_delays_ns,18.9412
slp_top,period_ns,0.941176
slp_top,power_mw,244.155
slp_top,setup_slack_ns,0.051379
slp_top,synth_cells,13912
slp_top,timed_endpoints,73060
slp_top,wire_length_um,693375
