name,figure,value
gse,bench_interp_latency_cycles,50
gse,bench_lanes,2
gse,bench_particle_cycles,32
gse,cell_area_um2,8923.08
gse,core_area_um2,19760.2
gse,die_area_um2,21125.4
gse,excepted_endpoints,1320
gse,exceptions,18
gse,hold_slack_ns,0.006349
gse,interp_latency_margin_cycles,18
gse,interp_latency_spread_cycles,0
gse,max_delays_ns,3
gse,period_ns,1
gse,power_mw,108.624
gse,setup_slack_ns,0.041535
gse,synth_cells,49636
gse,throughput_lane_cycles,64
gse,timed_endpoints,41174
gse,wire_length_um,344132
gse4,bench_interp_latency_cycles,34
gse4,bench_lanes,4
gse4,bench_particle_cycles,16
gse4,cell_area_um2,14732.9
gse4,core_area_um2,30314.3
gse4,die_area_um2,31997.6
gse4,excepted_endpoints,1320
gse4,exceptions,18
gse4,hold_slack_ns,0.006712
gse4,interp_latency_spread_cycles,0
gse4,max_delays_ns,3
gse4,period_ns,1
gse4,power_mw,121.032
gse4,setup_slack_ns,0.039451
gse4,synth_cells,85073
gse4,timed_endpoints,59350
gse4,wire_length_um,542201
gse4_fast,bench_interp_latency_cycles,34
gse4_fast,bench_lanes,4
gse4_fast,bench_particle_cycles,16
gse4_fast,cell_area_um2,14936.3
gse4_fast,core_area_um2,30314.3
gse4_fast,die_area_um2,31997.6
gse4_fast,excepted_endpoints,1320
gse4_fast,exceptions,18
gse4_fast,hold_slack_ns,0.007988
gse4_fast,interp_latency_spread_cycles,0
gse4_fast,max_delays_ns,3.909
gse4_fast,period_ns,0.909
gse4_fast,power_mw,90.8282
gse4_fast,setup_slack_ns,0.017733
gse4_fast,synth_cells,86410
gse4_fast,timed_endpoints,59382
gse4_fast,wire_length_um,542845
gse4_lp,bench_interp_latency_cycles,34
gse4_lp,bench_lanes,4
gse4_lp,bench_particle_cycles,16
gse4_lp,cell_area_um2,15097.8
gse4_lp,core_area_um2,30314.3
gse4_lp,die_area_um2,31997.6
gse4_lp,excepted_endpoints,1320
gse4_lp,exceptions,18
gse4_lp,hold_slack_ns,0.007512
gse4_lp,interp_latency_spread_cycles,0
gse4_lp,max_delays_ns,3
gse4_lp,period_ns,1
gse4_lp,power_mw,86.979
gse4_lp,setup_slack_ns,0.030432
gse4_lp,synth_cells,87971
gse4_lp,timed_endpoints,59382
gse4_lp,wire_length_um,546681
gse_rev1,bench_interp_latency_cycles,50
gse_rev1,bench_lanes,2
gse_rev1,bench_particle_cycles,32
gse_rev1,cell_area_um2,8923.08
gse_rev1,core_area_um2,19760.2
gse_rev1,die_area_um2,21125.4
gse_rev1,excepted_endpoints,1320
gse_rev1,exceptions,18
gse_rev1,hold_slack_ns,0.006349
gse_rev1,interp_latency_margin_cycles,18
gse_rev1,interp_latency_spread_cycles,0
gse_rev1,max_delays_ns,3
gse_rev1,period_ns,1
gse_rev1,power_mw,108.624
gse_rev1,setup_slack_ns,0.041535
gse_rev1,synth_cells,49470
gse_rev1,throughput_lane_cycles,64
gse_rev1,timed_endpoints,41174
gse_rev1,wire_length_um,344184
