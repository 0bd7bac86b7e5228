name,figure,value
scd_core,bench_bist_cycles,20508
scd_core,bench_cycles_per_round,75
scd_core,bench_latency_cycles,71
scd_core,cell_area_um2,313243
scd_core,core_area_um2,5.17161e+06
scd_core,die_area_um2,5.26795e+06
scd_core,excepted_endpoints,738
scd_core,exceptions,17
scd_core,hold_slack_ns,0.100209
scd_core,max_delays_ns,18.333
scd_core,period_ns,13.333
scd_core,power_mw,107.714
scd_core,setup_slack_ns,0.040748
scd_core,synth_cells,21657
scd_core,timed_endpoints,21341
scd_core,wire_length_um,2.22732e+06
scd_lane,bench_cycles_per_round,75
scd_lane,bench_latency_cycles,71
scd_lane,cell_area_um2,171077
scd_lane,core_area_um2,352521
scd_lane,die_area_um2,364978
scd_lane,excepted_endpoints,0
scd_lane,exceptions,3
scd_lane,hold_slack_ns,0.076594
scd_lane,period_ns,13.333
scd_lane,power_mw,4.58921
scd_lane,setup_slack_ns,0.232079
scd_lane,synth_cells,14211
scd_lane,timed_endpoints,15703
scd_lane,wire_length_um,1.32254e+06
