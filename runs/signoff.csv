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
