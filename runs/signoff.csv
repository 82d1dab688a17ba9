name,figure,value
sdt_lane,bench_lane_latency_cycles,18
sdt_lane,bench_lane_words_per_cycle,1
sdt_lane,bench_trigger_latency_cycles,28
sdt_lane,cell_area_um2,399135
sdt_lane,core_area_um2,804062
sdt_lane,die_area_um2,965306
sdt_lane,excepted_endpoints,0
sdt_lane,exceptions,2
sdt_lane,hold_slack_ns,0.086903
sdt_lane,period_ns,8.62
sdt_lane,power_mw,21.1114
sdt_lane,setup_slack_ns,1.83493
sdt_lane,synth_cells,17387
sdt_lane,timed_endpoints,17208
sdt_lane,wire_length_um,1.25837e+06
sdt_lane_eco1,bench_lane_latency_cycles,18
sdt_lane_eco1,bench_lane_words_per_cycle,1
sdt_lane_eco1,bench_trigger_latency_cycles,28
sdt_lane_eco1,cell_area_um2,397323
sdt_lane_eco1,core_area_um2,804062
sdt_lane_eco1,die_area_um2,965306
sdt_lane_eco1,excepted_endpoints,0
sdt_lane_eco1,exceptions,2
sdt_lane_eco1,hold_slack_ns,0.086834
sdt_lane_eco1,period_ns,8.62
sdt_lane_eco1,power_mw,21.1013
sdt_lane_eco1,setup_slack_ns,1.80541
sdt_lane_eco1,synth_cells,17198
sdt_lane_eco1,timed_endpoints,17192
sdt_lane_eco1,wire_length_um,1.273e+06
sdt_lane_eco2,bench_lane_latency_cycles,18
sdt_lane_eco2,bench_lane_words_per_cycle,1
sdt_lane_eco2,bench_trigger_latency_cycles,28
sdt_lane_eco2,cell_area_um2,410940
sdt_lane_eco2,core_area_um2,804062
sdt_lane_eco2,die_area_um2,965306
sdt_lane_eco2,excepted_endpoints,0
sdt_lane_eco2,exceptions,2
sdt_lane_eco2,hold_slack_ns,0.086834
sdt_lane_eco2,period_ns,8.62
sdt_lane_eco2,power_mw,21.1034
sdt_lane_eco2,setup_slack_ns,1.80092
sdt_lane_eco2,synth_cells,17198
sdt_lane_eco2,timed_endpoints,17192
sdt_lane_eco2,wire_length_um,1.27996e+06
sdt_lane_eco3,bench_lane_latency_cycles,18
sdt_lane_eco3,bench_lane_words_per_cycle,1
sdt_lane_eco3,bench_trigger_latency_cycles,28
sdt_lane_eco3,cell_area_um2,428061
sdt_lane_eco3,core_area_um2,804062
sdt_lane_eco3,die_area_um2,965306
sdt_lane_eco3,excepted_endpoints,0
sdt_lane_eco3,exceptions,2
sdt_lane_eco3,hold_slack_ns,0.085069
sdt_lane_eco3,period_ns,8.62
sdt_lane_eco3,power_mw,21.2774
sdt_lane_eco3,setup_slack_ns,1.29139
sdt_lane_eco3,synth_cells,19179
sdt_lane_eco3,timed_endpoints,16908
sdt_lane_eco3,wire_length_um,1.37589e+06
sdt_lane_eco4,bench_lane_latency_cycles,18
sdt_lane_eco4,bench_lane_words_per_cycle,1
sdt_lane_eco4,bench_trigger_latency_cycles,28
sdt_lane_eco4,cell_area_um2,425970
sdt_lane_eco4,core_area_um2,804062
sdt_lane_eco4,die_area_um2,965306
sdt_lane_eco4,excepted_endpoints,0
sdt_lane_eco4,exceptions,2
sdt_lane_eco4,hold_slack_ns,0.10387
sdt_lane_eco4,period_ns,8.62
sdt_lane_eco4,power_mw,20.8971
sdt_lane_eco4,setup_slack_ns,1.17452
sdt_lane_eco4,synth_cells,19515
sdt_lane_eco4,timed_endpoints,16933
sdt_lane_eco4,wire_length_um,1.36774e+06
sdt_lane_eco5,bench_lane_latency_cycles,18
sdt_lane_eco5,bench_lane_words_per_cycle,1
sdt_lane_eco5,bench_trigger_latency_cycles,28
sdt_lane_eco5,cell_area_um2,427948
sdt_lane_eco5,core_area_um2,804062
sdt_lane_eco5,die_area_um2,965306
sdt_lane_eco5,excepted_endpoints,0
sdt_lane_eco5,exceptions,2
sdt_lane_eco5,hold_slack_ns,0.09883
sdt_lane_eco5,period_ns,8.62
sdt_lane_eco5,power_mw,20.796
sdt_lane_eco5,setup_slack_ns,1.26084
sdt_lane_eco5,synth_cells,19537
sdt_lane_eco5,timed_endpoints,16938
sdt_lane_eco5,wire_length_um,1.41215e+06
sdt_lane_spares,bench_lane_latency_cycles,18
sdt_lane_spares,bench_lane_words_per_cycle,1
sdt_lane_spares,bench_trigger_latency_cycles,28
sdt_lane_spares,cell_area_um2,410940
sdt_lane_spares,core_area_um2,804062
sdt_lane_spares,die_area_um2,965306
sdt_lane_spares,excepted_endpoints,0
sdt_lane_spares,exceptions,2
sdt_lane_spares,hold_slack_ns,0.086833
sdt_lane_spares,period_ns,8.62
sdt_lane_spares,power_mw,21.1032
sdt_lane_spares,setup_slack_ns,1.80094
sdt_lane_spares,synth_cells,17198
sdt_lane_spares,timed_endpoints,17192
sdt_lane_spares,wire_length_um,1.27981e+06
sdt_top,bench_lane_latency_cycles,18
sdt_top,bench_lane_words_per_cycle,1
sdt_top,bench_trigger_latency_cycles,28
sdt_top,cell_area_um2,397882
sdt_top,core_area_um2,5.26597e+06
sdt_top,die_area_um2,5.44658e+06
sdt_top,excepted_endpoints,344
sdt_top,exceptions,8
sdt_top,hold_slack_ns,0.072879
sdt_top,max_delays_ns,18.62
sdt_top,period_ns,8.62
sdt_top,power_mw,113.379
sdt_top,setup_slack_ns,1.57195
sdt_top,synth_cells,14967
sdt_top,timed_endpoints,18491
sdt_top,wire_length_um,2.09187e+06
sdt_top_eco1,bench_lane_latency_cycles,18
sdt_top_eco1,bench_lane_words_per_cycle,1
sdt_top_eco1,bench_trigger_latency_cycles,28
sdt_top_eco1,cell_area_um2,397882
sdt_top_eco1,core_area_um2,5.26597e+06
sdt_top_eco1,die_area_um2,5.44658e+06
sdt_top_eco1,excepted_endpoints,344
sdt_top_eco1,exceptions,8
sdt_top_eco1,hold_slack_ns,0.072879
sdt_top_eco1,max_delays_ns,18.62
sdt_top_eco1,period_ns,8.62
sdt_top_eco1,power_mw,113.339
sdt_top_eco1,setup_slack_ns,1.57195
sdt_top_eco1,synth_cells,14967
sdt_top_eco1,timed_endpoints,18491
sdt_top_eco1,wire_length_um,2.09187e+06
sdt_top_eco2,bench_lane_latency_cycles,18
sdt_top_eco2,bench_lane_words_per_cycle,1
sdt_top_eco2,bench_trigger_latency_cycles,28
sdt_top_eco2,cell_area_um2,418999
sdt_top_eco2,core_area_um2,5.26597e+06
sdt_top_eco2,die_area_um2,5.44658e+06
sdt_top_eco2,excepted_endpoints,344
sdt_top_eco2,exceptions,8
sdt_top_eco2,hold_slack_ns,0.073117
sdt_top_eco2,max_delays_ns,18.62
sdt_top_eco2,period_ns,8.62
sdt_top_eco2,power_mw,113.349
sdt_top_eco2,setup_slack_ns,1.55868
sdt_top_eco2,synth_cells,14967
sdt_top_eco2,timed_endpoints,18491
sdt_top_eco2,wire_length_um,2.10187e+06
sdt_top_eco3,bench_lane_latency_cycles,18
sdt_top_eco3,bench_lane_words_per_cycle,1
sdt_top_eco3,bench_trigger_latency_cycles,28
sdt_top_eco3,cell_area_um2,418999
sdt_top_eco3,core_area_um2,5.26597e+06
sdt_top_eco3,die_area_um2,5.44658e+06
sdt_top_eco3,excepted_endpoints,344
sdt_top_eco3,exceptions,8
sdt_top_eco3,hold_slack_ns,0.073117
sdt_top_eco3,max_delays_ns,18.62
sdt_top_eco3,period_ns,8.62
sdt_top_eco3,power_mw,114.047
sdt_top_eco3,setup_slack_ns,1.55868
sdt_top_eco3,synth_cells,14967
sdt_top_eco3,timed_endpoints,18491
sdt_top_eco3,wire_length_um,2.10187e+06
sdt_top_eco4,bench_lane_latency_cycles,18
sdt_top_eco4,bench_lane_words_per_cycle,1
sdt_top_eco4,bench_trigger_latency_cycles,28
sdt_top_eco4,cell_area_um2,418999
sdt_top_eco4,core_area_um2,5.26597e+06
sdt_top_eco4,die_area_um2,5.44658e+06
sdt_top_eco4,excepted_endpoints,344
sdt_top_eco4,exceptions,8
sdt_top_eco4,hold_slack_ns,0.073117
sdt_top_eco4,max_delays_ns,18.62
sdt_top_eco4,period_ns,8.62
sdt_top_eco4,power_mw,112.521
sdt_top_eco4,setup_slack_ns,1.55868
sdt_top_eco4,synth_cells,14967
sdt_top_eco4,timed_endpoints,18491
sdt_top_eco4,wire_length_um,2.10187e+06
sdt_top_eco5,bench_lane_latency_cycles,18
sdt_top_eco5,bench_lane_words_per_cycle,1
sdt_top_eco5,bench_trigger_latency_cycles,28
sdt_top_eco5,cell_area_um2,418999
sdt_top_eco5,core_area_um2,5.26597e+06
sdt_top_eco5,die_area_um2,5.44658e+06
sdt_top_eco5,excepted_endpoints,344
sdt_top_eco5,exceptions,8
sdt_top_eco5,hold_slack_ns,0.035456
sdt_top_eco5,max_delays_ns,18.62
sdt_top_eco5,period_ns,8.62
sdt_top_eco5,power_mw,112.116
sdt_top_eco5,setup_slack_ns,1.55868
sdt_top_eco5,synth_cells,14967
sdt_top_eco5,timed_endpoints,18491
sdt_top_eco5,wire_length_um,2.10187e+06
sdt_top_spares,bench_lane_latency_cycles,18
sdt_top_spares,bench_lane_words_per_cycle,1
sdt_top_spares,bench_trigger_latency_cycles,28
sdt_top_spares,cell_area_um2,418999
sdt_top_spares,core_area_um2,5.26597e+06
sdt_top_spares,die_area_um2,5.44658e+06
sdt_top_spares,excepted_endpoints,344
sdt_top_spares,exceptions,8
sdt_top_spares,hold_slack_ns,0.073117
sdt_top_spares,max_delays_ns,18.62
sdt_top_spares,period_ns,8.62
sdt_top_spares,power_mw,113.348
sdt_top_spares,setup_slack_ns,1.55868
sdt_top_spares,synth_cells,14967
sdt_top_spares,timed_endpoints,18491
sdt_top_spares,wire_length_um,2.10187e+06
