name,figure,value
georgette_ide,bench_alternating_free_tags_lowest,128
georgette_ide,bench_alternating_interval_cycles,10
georgette_ide,bench_read_interval_cycles,8
georgette_ide,bench_read_only_interval_cycles,10
georgette_ide,bench_response_latency_cycles,5
georgette_ide,bench_write_interval_cycles,8
georgette_ide,bench_write_only_interval_cycles,10
georgette_ide,cell_area_um2,16076.1
georgette_ide,core_area_um2,41033.6
georgette_ide,die_area_um2,41906.3
georgette_ide,excepted_endpoints,1112
georgette_ide,exceptions,18
georgette_ide,hold_slack_ns,0.008455
georgette_ide,max_delays_ns,1.413
georgette_ide,period_ns,0.943
georgette_ide,power_mw,127.657
georgette_ide,setup_slack_ns,0.06537
georgette_ide,synth_cells,77787
georgette_ide,timed_endpoints,84142
georgette_ide,wire_length_um,852415
georgette_ide-a1,bench_alternating_free_tags_lowest,128
georgette_ide-a1,bench_alternating_interval_cycles,10
georgette_ide-a1,bench_read_interval_cycles,8
georgette_ide-a1,bench_read_only_interval_cycles,10
georgette_ide-a1,bench_response_latency_cycles,5
georgette_ide-a1,bench_write_interval_cycles,8
georgette_ide-a1,bench_write_only_interval_cycles,10
georgette_ide-a1,cell_area_um2,16076.1
georgette_ide-a1,core_area_um2,41033.6
georgette_ide-a1,die_area_um2,41906.3
georgette_ide-a1,excepted_endpoints,1112
georgette_ide-a1,exceptions,18
georgette_ide-a1,hold_slack_ns,0.008424
georgette_ide-a1,max_delays_ns,1.413
georgette_ide-a1,period_ns,0.943
georgette_ide-a1,power_mw,127.73
georgette_ide-a1,setup_slack_ns,0.047286
georgette_ide-a1,synth_cells,78148
georgette_ide-a1,timed_endpoints,84160
georgette_ide-a1,wire_length_um,856652
georgette_ide_1200,bench_alternating_free_tags_lowest,128
georgette_ide_1200,bench_alternating_interval_cycles,10
georgette_ide_1200,bench_read_interval_cycles,8
georgette_ide_1200,bench_read_only_interval_cycles,10
georgette_ide_1200,bench_response_latency_cycles,5
georgette_ide_1200,bench_write_interval_cycles,8
georgette_ide_1200,bench_write_only_interval_cycles,10
georgette_ide_1200,cell_area_um2,16091.1
georgette_ide_1200,core_area_um2,41033.6
georgette_ide_1200,die_area_um2,41906.3
georgette_ide_1200,excepted_endpoints,1112
georgette_ide_1200,exceptions,18
georgette_ide_1200,hold_slack_ns,0.00832
georgette_ide_1200,max_delays_ns,1.243
georgette_ide_1200,period_ns,0.833
georgette_ide_1200,power_mw,140.098
georgette_ide_1200,setup_slack_ns,0.029928
georgette_ide_1200,synth_cells,78749
georgette_ide_1200,timed_endpoints,84142
georgette_ide_1200,wire_length_um,861960
