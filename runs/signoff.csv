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
sod,wire_length_um,163963
sod_1g10,bench_class_latency_cycles,18
sod_1g10,bench_line_pixels_per_cycle,1
sod_1g10,bench_state_latency_cycles,13
sod_1g10,cell_area_um2,4124.08
sod_1g10,core_area_um2,21973.1
sod_1g10,die_area_um2,23290.7
sod_1g10,excepted_endpoints,608
sod_1g10,exceptions,24
sod_1g10,hold_slack_ns,0.007951
sod_1g10,max_delays_ns,13.409
sod_1g10,period_ns,0.909
sod_1g10,pixel_rate_gpix_s,1.10011
sod_1g10,power_mw,86.3456
sod_1g10,setup_slack_ns,0.025109
sod_1g10,synth_cells,21850
sod_1g10,timed_endpoints,27156
sod_1g10,wire_length_um,167758
sod_eco1,bench_class_latency_cycles,18
sod_eco1,bench_line_pixels_per_cycle,1
sod_eco1,bench_state_latency_cycles,13
sod_eco1,cell_area_um2,4073.99
sod_eco1,core_area_um2,21973.1
sod_eco1,die_area_um2,23290.7
sod_eco1,excepted_endpoints,608
sod_eco1,exceptions,24
sod_eco1,hold_slack_ns,0.006639
sod_eco1,max_delays_ns,13.4615
sod_eco1,period_ns,0.9615
sod_eco1,pixel_rate_gpix_s,1.04004
sod_eco1,power_mw,81.5927
sod_eco1,setup_slack_ns,0.048672
sod_eco1,synth_cells,21759
sod_eco1,timed_endpoints,27156
sod_eco1,wire_length_um,164394
sod_eco2,bench_class_latency_cycles,18
sod_eco2,bench_line_pixels_per_cycle,1
sod_eco2,bench_state_latency_cycles,13
sod_eco2,cell_area_um2,4108.4
sod_eco2,core_area_um2,21973.1
sod_eco2,die_area_um2,23290.7
sod_eco2,excepted_endpoints,608
sod_eco2,exceptions,24
sod_eco2,hold_slack_ns,0.008963
sod_eco2,max_delays_ns,13.4615
sod_eco2,period_ns,0.9615
sod_eco2,pixel_rate_gpix_s,1.04004
sod_eco2,power_mw,51.2913
sod_eco2,setup_slack_ns,0.036892
sod_eco2,synth_cells,22031
sod_eco2,timed_endpoints,27208
sod_eco2,wire_length_um,166080
sod_hd,bench_class_latency_cycles,18
sod_hd,bench_line_pixels_per_cycle,1
sod_hd,bench_state_latency_cycles,13
sod_hd,cell_area_um2,4075.43
sod_hd,core_area_um2,15049.4
sod_hd,die_area_um2,16143
sod_hd,excepted_endpoints,608
sod_hd,exceptions,24
sod_hd,hold_slack_ns,0.000543
sod_hd,max_delays_ns,13.4615
sod_hd,period_ns,0.9615
sod_hd,pixel_rate_gpix_s,1.04004
sod_hd,power_mw,50.9851
sod_hd,setup_slack_ns,0.041613
sod_hd,synth_cells,21952
sod_hd,timed_endpoints,27138
sod_hd,wire_length_um,164778
sod_lp,bench_class_latency_cycles,18
sod_lp,bench_line_pixels_per_cycle,1
sod_lp,bench_state_latency_cycles,13
sod_lp,cell_area_um2,4108.4
sod_lp,core_area_um2,21973.1
sod_lp,die_area_um2,23290.7
sod_lp,excepted_endpoints,608
sod_lp,exceptions,24
sod_lp,hold_slack_ns,0.008963
sod_lp,max_delays_ns,13.4615
sod_lp,period_ns,0.9615
sod_lp,pixel_rate_gpix_s,1.04004
sod_lp,power_mw,51.2906
sod_lp,setup_slack_ns,0.03722
sod_lp,synth_cells,22010
sod_lp,timed_endpoints,27208
sod_lp,wire_length_um,165947
sod_tall,bench_class_latency_cycles,18
sod_tall,bench_line_pixels_per_cycle,1
sod_tall,bench_state_latency_cycles,13
sod_tall,cell_area_um2,4130.7
sod_tall,core_area_um2,21952.8
sod_tall,die_area_um2,23269.7
sod_tall,excepted_endpoints,608
sod_tall,exceptions,24
sod_tall,hold_slack_ns,0.007434
sod_tall,max_delays_ns,13.4615
sod_tall,period_ns,0.9615
sod_tall,pixel_rate_gpix_s,1.04004
sod_tall,power_mw,51.5468
sod_tall,setup_slack_ns,0.036987
sod_tall,synth_cells,22031
sod_tall,timed_endpoints,27208
sod_tall,wire_length_um,182144
