name,figure,value
expander,bench_arc_lane_cycles_per_kpoint,1000
expander,bench_path_cycles_per_kvertex,1999
expander,bench_short_path_cycles_per_kvertex,4843
expander,bench_vertex_latency_max,48
expander,bench_vertex_latency_min,48
expander,cell_area_um2,25170.4
expander,core_area_um2,51960.8
expander,die_area_um2,53990.3
expander,excepted_endpoints,2832
expander,exceptions,14
expander,hold_slack_ns,0.007888
expander,max_delays_ns,5.833
expander,period_ns,0.833
expander,power_mw,129.951
expander,setup_slack_ns,0.007165
expander,synth_cells,168012
expander,timed_endpoints,96022
expander,vertex_latency_spread,0
expander,wire_length_um,880121
