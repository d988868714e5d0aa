name,figure,value
edb_lane,bench_accept_pct,100
edb_lane,bench_cycles,3896
edb_lane,bench_read_latency_cycles,6
edb_lane,bench_read_latency_spread_cycles,0
edb_lane,bench_unaligned_reads,0
edb_lane,cell_area_um2,3621.39
edb_lane,core_area_um2,8397.67
edb_lane,die_area_um2,8925.06
edb_lane,excepted_endpoints,0
edb_lane,exceptions,2
edb_lane,hold_slack_ns,0.003875
edb_lane,period_ns,0.889
edb_lane,power_mw,34.717
edb_lane,setup_slack_ns,0.004644
edb_lane,synth_cells,21070
edb_lane,timed_endpoints,13558
edb_lane,wire_length_um,219900
edb_top,bench_accept_pct,100
edb_top,bench_cycles,3896
edb_top,bench_read_latency_cycles,6
edb_top,bench_read_latency_spread_cycles,0
edb_top,bench_unaligned_reads,0
edb_top,cell_area_um2,5485.71
edb_top,core_area_um2,148281
edb_top,die_area_um2,150380
edb_top,excepted_endpoints,2998
edb_top,exceptions,10
edb_top,hold_slack_ns,0.000255
edb_top,max_delays_ns,4.889
edb_top,period_ns,0.889
edb_top,power_mw,322.639
edb_top,setup_slack_ns,0.002009
edb_top,synth_cells,20857
edb_top,timed_endpoints,37268
edb_top,wire_length_um,1.48599e+06
