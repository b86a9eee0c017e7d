name,figure,value
slp_part,bench_function_ns,602.88
slp_part,cell_area_um2,3690.74
slp_part,core_area_um2,6465.65
slp_part,die_area_um2,6640.67
slp_part,excepted_endpoints,0
slp_part,exceptions,8
slp_part,hold_slack_ns,0.005095
slp_part,period_ns,0.941176
slp_part,power_mw,29.831
slp_part,setup_slack_ns,0.025501
slp_part,synth_cells,17009
slp_part,timed_endpoints,33076
slp_part,wire_length_um,134548
slp_top,bench_interval_cycles,128
slp_top,bench_latency_cycles,300
slp_top,bench_mbist_cycles,3355
slp_top,cell_area_um2,5038.94
slp_top,core_area_um2,67805
slp_top,die_area_um2,68403
slp_top,excepted_endpoints,6752
slp_top,exceptions,22
slp_top,hold_slack_ns,0.006578
slp_top,max_delays_ns,18.9412
slp_top,period_ns,0.941176
slp_top,power_mw,245.32
slp_top,setup_slack_ns,0.039772
slp_top,synth_cells,13912
slp_top,timed_endpoints,73052
slp_top,wire_length_um,693203
