name,figure,value
cfr,bench_clip_lanes,1
cfr,bench_iteration_cycles,8349
cfr,bench_iterations,64
cfr,cell_area_um2,756984
cfr,core_area_um2,3.7605e+06
cfr,die_area_um2,3.84542e+06
cfr,excepted_endpoints,2432
cfr,exceptions,8
cfr,hold_slack_ns,0.079556
cfr,iteration_budget,9349
cfr,max_delays_ns,8
cfr,period_ns,8.398
cfr,power_mw,68.1921
cfr,setup_slack_ns,0.407658
cfr,synth_cells,37105
cfr,timed_endpoints,25633
cfr,wire_length_um,2.44527e+06
