name,figure,value
georgette_ide,bench_alternating_free_tags_lowest,128
georgette_ide,bench_alternating_interval_cycles,10
georgette_ide,bench_read_interval_cycles,8
georgette_ide,bench_read_only_interval_cycles,10
georgette_ide,bench_response_latency_cycles,5
georgette_ide,bench_write_interval_cycles,8
georgette_ide,bench_write_only_interval_cycles,10
georgette_ide,cell_area_um2,16053.5
georgette_ide,core_area_um2,41033.6
georgette_ide,die_area_um2,41906.3
georgette_ide,excepted_endpoints,1112
georgette_ide,exceptions,18
georgette_ide,hold_slack_ns,0.009876
georgette_ide,max_delays_ns,1.413
georgette_ide,period_ns,0.943
georgette_ide,power_mw,127.504
georgette_ide,setup_slack_ns,0.041692
georgette_ide,synth_cells,77660
georgette_ide,timed_endpoints,84142
georgette_ide,wire_length_um,860077
