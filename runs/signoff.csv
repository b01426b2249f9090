name,figure,value
kvq,bench_attn_latency_cycles,4
kvq,bench_ingest_permille,1000
kvq,bench_lanes,8
kvq,bench_power_from_ns,1197
kvq,bench_power_to_ns,5292
kvq,cell_area_um2,8748.26
kvq,core_area_um2,52835.5
kvq,die_area_um2,54929.9
kvq,die_aspect,1.8
kvq,excepted_endpoints,0
kvq,exceptions,1
kvq,hold_slack_ns,0.007793
kvq,ingest_above_lane_rate,0
kvq,period_ns,1
kvq,power_mw,87.9146
kvq,setup_slack_ns,0.036407
kvq,synth_cells,42884
kvq,timed_endpoints,75621
kvq,wire_length_um,517604
kvq-1100,bench_attn_latency_cycles,4
kvq-1100,bench_ingest_permille,1000
kvq-1100,bench_lanes,8
kvq-1100,bench_power_from_ns,1197
kvq-1100,bench_power_to_ns,5292
kvq-1100,cell_area_um2,8748.26
kvq-1100,core_area_um2,52835.5
kvq-1100,die_area_um2,54929.9
kvq-1100,die_aspect,1.8
kvq-1100,excepted_endpoints,0
kvq-1100,exceptions,1
kvq-1100,hold_slack_ns,0.007793
kvq-1100,ingest_above_lane_rate,0
kvq-1100,period_ns,0.909
kvq-1100,power_mw,96.5356
kvq-1100,setup_slack_ns,0.021407
kvq-1100,synth_cells,42884
kvq-1100,timed_endpoints,75621
kvq-1100,wire_length_um,517604
