name,figure,value
scd_core,bench_bist_cycles,20508
scd_core,bench_cycles_per_round,75
scd_core,bench_latency_cycles,71
scd_core,cell_area_um2,306923
scd_core,core_area_um2,5.92148e+06
scd_core,die_area_um2,6.0242e+06
scd_core,excepted_endpoints,728
scd_core,exceptions,16
scd_core,hold_slack_ns,0.096801
scd_core,max_delays_ns,13.333
scd_core,period_ns,13.333
scd_core,power_mw,108.413
scd_core,setup_slack_ns,0.131402
scd_core,synth_cells,21741
scd_core,timed_endpoints,21269
scd_core,wire_length_um,2.2249e+06
scd_lane,bench_cycles_per_round,75
scd_lane,bench_latency_cycles,71
scd_lane,cell_area_um2,172639
scd_lane,core_area_um2,410519
scd_lane,die_area_um2,423957
scd_lane,excepted_endpoints,0
scd_lane,exceptions,6
scd_lane,hold_slack_ns,0.072313
scd_lane,period_ns,13.333
scd_lane,power_mw,4.61387
scd_lane,setup_slack_ns,0.238929
scd_lane,synth_cells,14207
scd_lane,timed_endpoints,15595
scd_lane,wire_length_um,1.36282e+06
