name,figure,value
kvq,bench_attn_latency_cycles,4
kvq,bench_ingest_permille,1000
kvq,bench_lanes,8
kvq,bench_power_from_ns,1197
kvq,bench_power_to_ns,5292
kvq,cell_area_um2,8834.44
kvq,core_area_um2,52835.5
kvq,die_area_um2,54929.9
kvq,die_aspect,1.8
kvq,excepted_endpoints,0
kvq,exceptions,1
kvq,hold_slack_ns,0.008962
kvq,ingest_above_lane_rate,0
kvq,period_ns,1
kvq,power_mw,89.019
kvq,setup_slack_ns,0.015089
kvq,synth_cells,42724
kvq,timed_endpoints,75421
kvq,wire_length_um,509401
kvq-eco1,bench_attn_latency_cycles,4
kvq-eco1,bench_ingest_permille,1000
kvq-eco1,bench_lanes,8
kvq-eco1,bench_power_from_ns,1197
kvq-eco1,bench_power_to_ns,5292
kvq-eco1,cell_area_um2,8848.06
kvq-eco1,core_area_um2,52835.5
kvq-eco1,die_area_um2,54929.9
kvq-eco1,die_aspect,1.8
kvq-eco1,excepted_endpoints,0
kvq-eco1,exceptions,1
kvq-eco1,hold_slack_ns,0.008962
kvq-eco1,ingest_above_lane_rate,0
kvq-eco1,period_ns,1
kvq-eco1,power_mw,89.0389
kvq-eco1,setup_slack_ns,0.015089
kvq-eco1,synth_cells,42100
kvq-eco1,timed_endpoints,75469
kvq-eco1,wire_length_um,513558
