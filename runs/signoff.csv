name,figure,value
dbf_tile,bench_cycles,20443
dbf_tile,bench_loop_latency_max,19
dbf_tile,bench_steady_end_ns,17050
dbf_tile,bench_steady_start_ns,15882
dbf_tile,bench_sums_per_cycle,1
dbf_tile,bench_up_to_dn_cycles,3
dbf_tile,cell_area_um2,2936.02
dbf_tile,core_area_um2,5004.15
dbf_tile,die_area_um2,5314.41
dbf_tile,excepted_endpoints,0
dbf_tile,exceptions,4
dbf_tile,hold_slack_ns,0.003829
dbf_tile,period_ns,0.833333
dbf_tile,power_mw,11.4233
dbf_tile,setup_slack_ns,0.111847
dbf_tile,synth_cells,20438
dbf_tile,timed_endpoints,8312
dbf_tile,wire_length_um,108944
dbf_tile_eco,bench_cycles,20443
dbf_tile_eco,bench_loop_latency_max,19
dbf_tile_eco,bench_steady_end_ns,17050
dbf_tile_eco,bench_steady_start_ns,15882
dbf_tile_eco,bench_sums_per_cycle,1
dbf_tile_eco,bench_up_to_dn_cycles,3
dbf_tile_eco,cell_area_um2,2936.02
dbf_tile_eco,core_area_um2,5004.15
dbf_tile_eco,die_area_um2,5314.41
dbf_tile_eco,excepted_endpoints,0
dbf_tile_eco,exceptions,4
dbf_tile_eco,hold_slack_ns,0.003941
dbf_tile_eco,period_ns,0.833333
dbf_tile_eco,power_mw,11.4232
dbf_tile_eco,setup_slack_ns,0.111843
dbf_tile_eco,synth_cells,20438
dbf_tile_eco,timed_endpoints,8312
dbf_tile_eco,wire_length_um,108836
dbf_top,bench_cycles,20443
dbf_top,bench_loop_latency_max,19
dbf_top,bench_steady_end_ns,17050
dbf_top,bench_steady_start_ns,15882
dbf_top,bench_sums_per_cycle,1
dbf_top,bench_up_to_dn_cycles,3
dbf_top,cell_area_um2,3576
dbf_top,core_area_um2,68692.1
dbf_top,die_area_um2,69979.9
dbf_top,excepted_endpoints,6211
dbf_top,exceptions,17
dbf_top,hold_slack_ns,0.006369
dbf_top,max_delays_ns,12.5
dbf_top,period_ns,0.833333
dbf_top,power_mw,188.309
dbf_top,setup_slack_ns,0.001869
dbf_top,synth_cells,19432
dbf_top,timed_endpoints,18310
dbf_top,wire_length_um,309727
dbf_top_eco,bench_cycles,20443
dbf_top_eco,bench_loop_latency_max,19
dbf_top_eco,bench_steady_end_ns,17050
dbf_top_eco,bench_steady_start_ns,15882
dbf_top_eco,bench_sums_per_cycle,1
dbf_top_eco,bench_up_to_dn_cycles,3
dbf_top_eco,cell_area_um2,3575.96
dbf_top_eco,core_area_um2,68692.1
dbf_top_eco,die_area_um2,69979.9
dbf_top_eco,excepted_endpoints,6211
dbf_top_eco,exceptions,17
dbf_top_eco,hold_slack_ns,0.006494
dbf_top_eco,max_delays_ns,12.5
dbf_top_eco,period_ns,0.833333
dbf_top_eco,power_mw,188.31
dbf_top_eco,setup_slack_ns,0.001858
dbf_top_eco,synth_cells,19432
dbf_top_eco,timed_endpoints,18310
dbf_top_eco,wire_length_um,309490
dbf_top_launch,bench_cycles,20443
dbf_top_launch,bench_loop_latency_max,19
dbf_top_launch,bench_steady_end_ns,17050
dbf_top_launch,bench_steady_start_ns,15882
dbf_top_launch,bench_sums_per_cycle,1
dbf_top_launch,bench_up_to_dn_cycles,3
dbf_top_launch,cell_area_um2,3576.08
dbf_top_launch,core_area_um2,68692.1
dbf_top_launch,die_area_um2,69979.9
dbf_top_launch,excepted_endpoints,6211
dbf_top_launch,exceptions,17
dbf_top_launch,hold_slack_ns,0.006554
dbf_top_launch,max_delays_ns,12.5
dbf_top_launch,period_ns,0.833333
dbf_top_launch,power_mw,188.31
dbf_top_launch,setup_slack_ns,0.001964
dbf_top_launch,synth_cells,19381
dbf_top_launch,timed_endpoints,18310
dbf_top_launch,wire_length_um,309498
