name,figure,value
gnf_engine,bench_interval_cycles,350
gnf_engine,bench_latency_cycles,379
gnf_engine,cell_area_um2,11088.7
gnf_engine,core_area_um2,25353
gnf_engine,die_area_um2,26335.1
gnf_engine,excepted_endpoints,2166
gnf_engine,exceptions,10
gnf_engine,hold_slack_ns,0.008229
gnf_engine,max_delays_ns,0.998
gnf_engine,period_ns,0.998
gnf_engine,power_mw,42.1087
gnf_engine,setup_slack_ns,0.020001
gnf_engine,synth_cells,75827
gnf_engine,timed_endpoints,47598
gnf_engine,wire_length_um,655003
