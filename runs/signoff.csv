name,figure,value
georgette_ide,bench_read_interval_cycles,8
georgette_ide,bench_response_latency_cycles,5
georgette_ide,bench_write_interval_cycles,8
georgette_ide,cell_area_um2,16042.9
georgette_ide,core_area_um2,41033.6
georgette_ide,die_area_um2,41906.3
georgette_ide,excepted_endpoints,1112
georgette_ide,exceptions,18
georgette_ide,hold_slack_ns,0.00748
georgette_ide,max_delays_ns,1.413
georgette_ide,period_ns,0.943
georgette_ide,power_mw,129.816
georgette_ide,setup_slack_ns,0.06266
georgette_ide,synth_cells,78389
georgette_ide,timed_endpoints,84090
georgette_ide,wire_length_um,848786
