name,figure,value
kvq,bench_attn_latency_cycles,4
kvq,bench_ingest_permille,1000
kvq,bench_lanes,8
kvq,bench_power_from_ns,1197
kvq,bench_power_to_ns,5292
kvq,cell_area_um2,8711.48
kvq,core_area_um2,52835.5
kvq,die_area_um2,54929.9
kvq,die_aspect,1.8
kvq,excepted_endpoints,0
kvq,exceptions,1
kvq,hold_slack_ns,0.007966
kvq,ingest_above_lane_rate,0
kvq,period_ns,1
kvq,power_mw,87.7775
kvq,setup_slack_ns,0.021486
kvq,synth_cells,42351
kvq,timed_endpoints,75621
kvq,wire_length_um,517991
kvq-eco2,bench_attn_latency_cycles,4
kvq-eco2,bench_ingest_permille,1000
kvq-eco2,bench_lanes,8
kvq-eco2,bench_power_from_ns,1197
kvq-eco2,bench_power_to_ns,5292
kvq-eco2,cell_area_um2,8780.79
kvq-eco2,core_area_um2,52835.5
kvq-eco2,die_area_um2,54929.9
kvq-eco2,die_aspect,1.8
kvq-eco2,excepted_endpoints,0
kvq-eco2,exceptions,1
kvq-eco2,hold_slack_ns,0.00383
kvq-eco2,ingest_above_lane_rate,0
kvq-eco2,period_ns,1
kvq-eco2,power_mw,88.048
kvq-eco2,setup_slack_ns,0.012961
kvq-eco2,synth_cells,43728
kvq-eco2,timed_endpoints,75621
kvq-eco2,wire_length_um,525770
