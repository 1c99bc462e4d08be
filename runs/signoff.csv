name,figure,value
sas_lane,bench_cycles,15570
sas_lane,bench_lane_frame_gbps,14.681
sas_lane,bench_lane_payload_gbps,19.206
sas_lane,cell_area_um2,3691.69
sas_lane,core_area_um2,8084.46
sas_lane,die_area_um2,8479.29
sas_lane,excepted_endpoints,0
sas_lane,exceptions,2
sas_lane,hold_slack_ns,0.008211
sas_lane,period_ns,0.709
sas_lane,power_mw,46.1167
sas_lane,setup_slack_ns,0.02674
sas_lane,synth_cells,18488
sas_lane,timed_endpoints,22300
sas_lane,wire_length_um,124950
sas_link,bench_cycles,15570
sas_link,bench_lane_frame_gbps,14.681
sas_link,bench_lane_payload_gbps,19.206
sas_link,cell_area_um2,8774.05
sas_link,core_area_um2,103416
sas_link,die_area_um2,104894
sas_link,excepted_endpoints,656
sas_link,exceptions,18
sas_link,hold_slack_ns,0.005388
sas_link,max_delays_ns,0.709
sas_link,period_ns,0.709
sas_link,power_mw,396.464
sas_link,setup_slack_ns,0.018351
sas_link,synth_cells,36004
sas_link,timed_endpoints,42630
sas_link,wire_length_um,714400
sas_link-eco,bench_cycles,15570
sas_link-eco,bench_lane_frame_gbps,14.681
sas_link-eco,bench_lane_payload_gbps,19.206
sas_link-eco,cell_area_um2,8913.54
sas_link-eco,core_area_um2,103416
sas_link-eco,die_area_um2,104894
sas_link-eco,excepted_endpoints,656
sas_link-eco,exceptions,18
sas_link-eco,hold_slack_ns,0.005726
sas_link-eco,max_delays_ns,0.709
sas_link-eco,period_ns,0.709
sas_link-eco,power_mw,398.494
sas_link-eco,setup_slack_ns,0.005864
sas_link-eco,synth_cells,36004
sas_link-eco,timed_endpoints,42630
sas_link-eco,wire_length_um,747923
