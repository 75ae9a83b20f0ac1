name,figure,value
rdc_lane,bench_pixels_per_cycle,32
rdc_lane,cell_area_um2,8895.78
rdc_lane,core_area_um2,17463.3
rdc_lane,die_area_um2,17754.2
rdc_lane,excepted_endpoints,0
rdc_lane,exceptions,1
rdc_lane,hold_slack_ns,0.001585
rdc_lane,period_ns,0.941
rdc_lane,power_mw,46.0875
rdc_lane,setup_slack_ns,0.003453
rdc_lane,synth_cells,46998
rdc_lane,timed_endpoints,56027
rdc_lane,wire_length_um,261818
rdc_lane_b0,bench_pixels_per_cycle,32
rdc_lane_b0,cell_area_um2,8957.65
rdc_lane_b0,core_area_um2,17463.3
rdc_lane_b0,die_area_um2,17754.2
rdc_lane_b0,excepted_endpoints,0
rdc_lane_b0,exceptions,1
rdc_lane_b0,hold_slack_ns,0.000928
rdc_lane_b0,period_ns,0.941
rdc_lane_b0,power_mw,46.1346
rdc_lane_b0,setup_slack_ns,0.003527
rdc_lane_b0,synth_cells,46998
rdc_lane_b0,timed_endpoints,56027
rdc_lane_b0,wire_length_um,262402
rdc_top,bench_pixels_per_cycle,32
rdc_top,cell_area_um2,8799.53
rdc_top,core_area_um2,195350
rdc_top,die_area_um2,197919
rdc_top,excepted_endpoints,1304
rdc_top,exceptions,7
rdc_top,hold_slack_ns,0.000261
rdc_top,max_delays_ns,5.823
rdc_top,period_ns,0.941
rdc_top,power_mw,392.765
rdc_top,setup_slack_ns,0.005748
rdc_top,synth_cells,27970
rdc_top,throughput_gpixel_s,34.0064
rdc_top,timed_endpoints,64676
rdc_top,wire_length_um,789141
