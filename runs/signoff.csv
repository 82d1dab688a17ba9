name,figure,value
sdt_lane,bench_lane_latency_cycles,18
sdt_lane,bench_lane_words_per_cycle,1
sdt_lane,bench_trigger_latency_cycles,28
sdt_lane,cell_area_um2,391508
sdt_lane,core_area_um2,804062
sdt_lane,die_area_um2,965306
sdt_lane,excepted_endpoints,0
sdt_lane,exceptions,2
sdt_lane,hold_slack_ns,0.092804
sdt_lane,period_ns,8.62
sdt_lane,power_mw,20.7139
sdt_lane,setup_slack_ns,1.67112
sdt_lane,synth_cells,16874
sdt_lane,timed_endpoints,16888
sdt_lane,wire_length_um,1.20934e+06
sdt_top,bench_lane_latency_cycles,18
sdt_top,bench_lane_words_per_cycle,1
sdt_top,bench_trigger_latency_cycles,28
sdt_top,cell_area_um2,401347
sdt_top,core_area_um2,1.19625e+06
sdt_top,die_area_um2,5.44658e+06
sdt_top,excepted_endpoints,352
sdt_top,exceptions,10
sdt_top,hold_slack_ns,0.095699
sdt_top,max_delays_ns,18.62
sdt_top,period_ns,8.62
sdt_top,power_mw,111.899
sdt_top,setup_slack_ns,0.649649
sdt_top,synth_cells,14905
sdt_top,timed_endpoints,18487
sdt_top,wire_length_um,2.37338e+06
