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
