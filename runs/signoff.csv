name,figure,value
sas_lane,bench_cycles,15570
sas_lane,bench_lane_frame_gbps,14.681
sas_lane,bench_lane_payload_gbps,19.206
sas_lane,cell_area_um2,3697.55
sas_lane,core_area_um2,8084.46
sas_lane,die_area_um2,8479.29
sas_lane,excepted_endpoints,0
sas_lane,exceptions,2
sas_lane,hold_slack_ns,0.008033
sas_lane,period_ns,0.709
sas_lane,power_mw,46.0831
sas_lane,setup_slack_ns,0.024401
sas_lane,synth_cells,18488
sas_lane,timed_endpoints,22300
sas_lane,wire_length_um,125634
sas_link,bench_cycles,15570
sas_link,bench_lane_frame_gbps,14.681
sas_link,bench_lane_payload_gbps,19.206
sas_link,cell_area_um2,8844.46
sas_link,core_area_um2,103416
sas_link,die_area_um2,104894
sas_link,excepted_endpoints,656
sas_link,exceptions,18
sas_link,hold_slack_ns,0.007978
sas_link,max_delays_ns,0.709
sas_link,period_ns,0.709
sas_link,power_mw,392.752
sas_link,setup_slack_ns,0.005926
sas_link,synth_cells,36158
sas_link,timed_endpoints,42746
sas_link,wire_length_um,727400
sas_link-eco,bench_cycles,15570
sas_link-eco,bench_lane_frame_gbps,14.681
sas_link-eco,bench_lane_payload_gbps,19.206
sas_link-eco,cell_area_um2,9060.86
sas_link-eco,core_area_um2,103416
sas_link-eco,die_area_um2,104894
sas_link-eco,excepted_endpoints,656
sas_link-eco,exceptions,18
sas_link-eco,hold_slack_ns,0.005591
sas_link-eco,max_delays_ns,0.709
sas_link-eco,period_ns,0.709
sas_link-eco,power_mw,395.68
sas_link-eco,setup_slack_ns,-0.04561
sas_link-eco,synth_cells,36158
sas_link-eco,timed_endpoints,42746
sas_link-eco,wire_length_um,773067
