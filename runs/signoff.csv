name,figure,value
sas_lane,bench_cycles,15522
sas_lane,bench_lane_frame_gbps,14.657
sas_lane,bench_lane_payload_gbps,19.206
sas_lane,cell_area_um2,3694.76
sas_lane,core_area_um2,8084.46
sas_lane,die_area_um2,8479.29
sas_lane,excepted_endpoints,0
sas_lane,exceptions,2
sas_lane,hold_slack_ns,0.007309
sas_lane,period_ns,0.709
sas_lane,power_mw,46.0531
sas_lane,setup_slack_ns,0.016353
sas_lane,synth_cells,18479
sas_lane,timed_endpoints,22272
sas_lane,wire_length_um,123481
