name,figure,value
kvq,bench_attn_latency_cycles,4
kvq,bench_ingest_permille,1000
kvq,bench_lanes,8
kvq,bench_power_from_ns,1197
kvq,bench_power_to_ns,5292
kvq,cell_area_um2,8924.4
kvq,core_area_um2,50062
kvq,die_area_um2,52097.6
kvq,excepted_endpoints,0
kvq,exceptions,1
kvq,hold_slack_ns,0.009415
kvq,ingest_above_lane_rate,0
kvq,period_ns,1
kvq,power_mw,89.264
kvq,setup_slack_ns,0.01199
kvq,synth_cells,42123
kvq,timed_endpoints,75421
kvq,wire_length_um,512016
