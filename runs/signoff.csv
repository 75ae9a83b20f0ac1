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
