name,figure,value
gse,bench_interp_latency_cycles,50
gse,bench_lanes,2
gse,bench_particle_cycles,32
gse,cell_area_um2,8961.36
gse,core_area_um2,19760.2
gse,die_area_um2,21125.4
gse,excepted_endpoints,1320
gse,exceptions,18
gse,hold_slack_ns,0.00653
gse,interp_latency_margin_cycles,18
gse,interp_latency_spread_cycles,0
gse,max_delays_ns,3
gse,period_ns,1
gse,power_mw,108.413
gse,setup_slack_ns,0.034847
gse,synth_cells,49482
gse,throughput_lane_cycles,64
gse,timed_endpoints,41142
gse,wire_length_um,341366
