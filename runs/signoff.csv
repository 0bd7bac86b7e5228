name,figure,value
scd_core,bench_bist_cycles,20508
scd_core,bench_cycles_per_round,75
scd_core,bench_latency_cycles,71
scd_core,cell_area_um2,301075
scd_core,core_area_um2,5.92148e+06
scd_core,die_area_um2,6.0242e+06
scd_core,excepted_endpoints,728
scd_core,exceptions,16
scd_core,hold_slack_ns,0.081563
scd_core,max_delays_ns,13.333
scd_core,period_ns,13.333
scd_core,power_mw,93.0602
scd_core,setup_slack_ns,0.227221
scd_core,synth_cells,21741
scd_core,timed_endpoints,21266
scd_core,wire_length_um,2.211e+06
scd_lane,bench_cycles_per_round,75
scd_lane,bench_latency_cycles,71
scd_lane,cell_area_um2,159676
scd_lane,core_area_um2,410519
scd_lane,die_area_um2,423957
scd_lane,excepted_endpoints,0
scd_lane,exceptions,6
scd_lane,hold_slack_ns,0.085027
scd_lane,period_ns,13.333
scd_lane,power_mw,1.96464
scd_lane,setup_slack_ns,0.274203
scd_lane,synth_cells,14207
scd_lane,timed_endpoints,15328
scd_lane,wire_length_um,1.30873e+06
