name,figure,value
gse,bench_interp_latency_cycles,50
gse,bench_lanes,2
gse,bench_particle_cycles,32
gse,cell_area_um2,8936.87
gse,core_area_um2,19836.7
gse,die_area_um2,21205.6
gse,excepted_endpoints,1312
gse,exceptions,18
gse,hold_slack_ns,0.006913
gse,interp_latency_margin_cycles,18
gse,interp_latency_spread_cycles,0
gse,max_delays_ns,3
gse,period_ns,1
gse,power_mw,108.562
gse,setup_slack_ns,0.031648
gse,synth_cells,50059
gse,throughput_lane_cycles,64
gse,timed_endpoints,41204
gse,wire_length_um,356896
