name,figure,value
cfr,bench_clip_lanes,1
cfr,bench_iteration_cycles,8349
cfr,bench_iterations,64
cfr,cell_area_um2,734770
cfr,core_area_um2,3.64413e+06
cfr,die_area_um2,3.72774e+06
cfr,excepted_endpoints,2296
cfr,exceptions,8
cfr,hold_slack_ns,0.072189
cfr,iteration_budget,9349
cfr,max_delays_ns,8
cfr,period_ns,8.398
cfr,power_mw,56.2667
cfr,setup_slack_ns,0.429066
cfr,synth_cells,34463
cfr,timed_endpoints,25137
cfr,wire_length_um,2.507e+06
cfr-trial,bench_clip_lanes,1
cfr-trial,bench_iteration_cycles,8349
cfr-trial,bench_iterations,64
cfr-trial,cell_area_um2,728699
cfr-trial,core_area_um2,3.64413e+06
cfr-trial,die_area_um2,3.72774e+06
cfr-trial,excepted_endpoints,2438
cfr-trial,exceptions,8
cfr-trial,hold_slack_ns,0.063839
cfr-trial,iteration_budget,9349
cfr-trial,max_delays_ns,8
cfr-trial,period_ns,8.398
cfr-trial,power_mw,55.7196
cfr-trial,setup_slack_ns,0.515616
cfr-trial,synth_cells,34647
cfr-trial,timed_endpoints,25082
cfr-trial,wire_length_um,2.5485e+06
cfr1k,bench_clip_lanes,1
cfr1k,bench_iteration_cycles,8349
cfr1k,bench_iterations,64
cfr1k,cell_area_um2,717726
cfr1k,core_area_um2,3.56247e+06
cfr1k,die_area_um2,3.64514e+06
cfr1k,excepted_endpoints,2548
cfr1k,exceptions,10
cfr1k,hold_slack_ns,0.065733
cfr1k,max_delays_ns,8
cfr1k,multicycles,3
cfr1k,period_ns,8.398
cfr1k,power_mw,55.7205
cfr1k,setup_slack_ns,0.354548
cfr1k,synth_cells,34435
cfr1k,timed_endpoints,24502
cfr1k,wire_length_um,2.51402e+06
cfr2l,bench_clip_lanes,2
cfr2l,bench_iteration_cycles,7325
cfr2l,bench_iterations,64
cfr2l,cell_area_um2,926160
cfr2l,core_area_um2,3.99788e+06
cfr2l,die_area_um2,4.08543e+06
cfr2l,excepted_endpoints,2372
cfr2l,exceptions,8
cfr2l,hold_slack_ns,0.020146
cfr2l,max_delays_ns,8
cfr2l,period_ns,8.398
cfr2l,power_mw,54.7146
cfr2l,setup_slack_ns,0.501649
cfr2l,synth_cells,43132
cfr2l,timed_endpoints,31914
cfr2l,wire_length_um,3.21997e+06
