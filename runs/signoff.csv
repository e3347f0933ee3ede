name,figure,value
cfr,bench_clip_lanes,1
cfr,bench_iteration_cycles,8349
cfr,bench_iterations,64
cfr,cell_area_um2,712188
cfr,core_area_um2,3.61167e+06
cfr,die_area_um2,3.69491e+06
cfr,excepted_endpoints,2438
cfr,exceptions,8
cfr,hold_slack_ns,0.062767
cfr,iteration_budget,9349
cfr,max_delays_ns,8
cfr,period_ns,8.398
cfr,power_mw,55.5895
cfr,setup_slack_ns,0.342461
cfr,synth_cells,34647
cfr,timed_endpoints,25076
cfr,wire_length_um,2.54918e+06
