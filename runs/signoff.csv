name,figure,value
kvq,bench_attn_latency_cycles,4
kvq,bench_ingest_permille,1000
kvq,bench_lanes,8
kvq,bench_power_from_ns,1197
kvq,bench_power_to_ns,5292
kvq,cell_area_um2,8748.1
kvq,core_area_um2,52835.5
kvq,die_area_um2,54929.9
kvq,die_aspect,1.8
kvq,excepted_endpoints,0
kvq,exceptions,1
kvq,hold_slack_ns,0.006643
kvq,ingest_above_lane_rate,0
kvq,period_ns,1
kvq,power_mw,87.8
kvq,setup_slack_ns,0.033005
kvq,synth_cells,42640
kvq,timed_endpoints,75679
kvq,wire_length_um,524873
kvq-1100,bench_attn_latency_cycles,4
kvq-1100,bench_ingest_permille,1000
kvq-1100,bench_lanes,8
kvq-1100,bench_power_from_ns,1197
kvq-1100,bench_power_to_ns,5292
kvq-1100,cell_area_um2,8748.1
kvq-1100,core_area_um2,52835.5
kvq-1100,die_area_um2,54929.9
kvq-1100,die_aspect,1.8
kvq-1100,excepted_endpoints,0
kvq-1100,exceptions,1
kvq-1100,hold_slack_ns,0.006643
kvq-1100,ingest_above_lane_rate,0
kvq-1100,period_ns,0.909
kvq-1100,power_mw,96.409
kvq-1100,setup_slack_ns,0.018005
kvq-1100,synth_cells,42640
kvq-1100,timed_endpoints,75679
kvq-1100,wire_length_um,524873
kvq4,bench_attn_latency_cycles,4
kvq4,bench_ingest_permille,572
kvq4,bench_lanes,4
kvq4,bench_power_from_ns,1197
kvq4,bench_power_to_ns,8346
kvq4,cell_area_um2,7758.59
kvq4,core_area_um2,50856
kvq4,die_area_um2,52911.2
kvq4,die_aspect,1.8
kvq4,excepted_endpoints,0
kvq4,exceptions,1
kvq4,hold_slack_ns,0.004323
kvq4,ingest_above_lane_rate,72
kvq4,period_ns,1
kvq4,power_mw,80.0318
kvq4,setup_slack_ns,0.007849
kvq4,synth_cells,36394
kvq4,timed_endpoints,70728
kvq4,wire_length_um,489805
