name,figure,value
scd_core,bench_bist_cycles,20508
scd_core,bench_cycles_per_round,75
scd_core,bench_latency_cycles,71
scd_core,cell_area_um2,307929
scd_core,core_area_um2,5.92148e+06
scd_core,die_area_um2,6.0242e+06
scd_core,excepted_endpoints,728
scd_core,exceptions,16
scd_core,hold_slack_ns,0.068885
scd_core,max_delays_ns,13.333
scd_core,period_ns,13.333
scd_core,power_mw,107.545
scd_core,setup_slack_ns,0.234524
scd_core,synth_cells,21741
scd_core,timed_endpoints,21281
scd_core,wire_length_um,2.24745e+06
scd_lane,bench_cycles_per_round,75
scd_lane,bench_latency_cycles,71
scd_lane,cell_area_um2,171133
scd_lane,core_area_um2,352521
scd_lane,die_area_um2,364978
scd_lane,excepted_endpoints,0
scd_lane,exceptions,3
scd_lane,hold_slack_ns,0.076594
scd_lane,period_ns,13.333
scd_lane,power_mw,4.58985
scd_lane,setup_slack_ns,0.232045
scd_lane,synth_cells,14211
scd_lane,timed_endpoints,15703
scd_lane,wire_length_um,1.32237e+06
