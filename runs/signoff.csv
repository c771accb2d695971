name,figure,value
sod,bench_class_latency_cycles,18
sod,bench_line_pixels_per_cycle,1
sod,bench_state_latency_cycles,13
sod,cell_area_um2,4071.79
sod,core_area_um2,21973.1
sod,die_area_um2,23290.7
sod,excepted_endpoints,604
sod,exceptions,24
sod,hold_slack_ns,0.006639
sod,max_delays_ns,13.4615
sod,period_ns,0.9615
sod,pixel_rate_gpix_s,1.04004
sod,power_mw,81.5869
sod,setup_slack_ns,0.048934
sod,synth_cells,21711
sod,timed_endpoints,27140
sod,wire_length_um,167849
