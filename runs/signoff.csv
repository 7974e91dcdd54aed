name,figure,value
thistle_dir,bench_hashed_rate,0.951
thistle_dir,bench_response_latency_max,8
thistle_dir,cell_area_um2,11799.8
thistle_dir,core_area_um2,46076.5
thistle_dir,die_area_um2,46076.5
thistle_dir,excepted_endpoints,4302
thistle_dir,exceptions,8
thistle_dir,hold_slack_ns,0.005985
thistle_dir,max_delays_ns,1.111
thistle_dir,period_ns,1.111
thistle_dir,power_mw,127.803
thistle_dir,setup_slack_ns,0.008593
thistle_dir,synth_cells,72256
thistle_dir,timed_endpoints,49912
thistle_dir,wire_length_um,855621
thistle_dir_eco1,bench_hashed_rate,0.952
thistle_dir_eco1,bench_response_latency_max,8
thistle_dir_eco1,cell_area_um2,11837.7
thistle_dir_eco1,core_area_um2,46076.5
thistle_dir_eco1,die_area_um2,46076.5
thistle_dir_eco1,excepted_endpoints,4306
thistle_dir_eco1,exceptions,8
thistle_dir_eco1,hold_slack_ns,0.000473
thistle_dir_eco1,max_delays_ns,1.111
thistle_dir_eco1,period_ns,1.111
thistle_dir_eco1,power_mw,127.912
thistle_dir_eco1,setup_slack_ns,0.00573
thistle_dir_eco1,synth_cells,71946
thistle_dir_eco1,timed_endpoints,49912
thistle_dir_eco1,wire_length_um,861102
