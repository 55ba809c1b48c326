name,figure,value
aec_lane,bench_frame_cycles,4145
aec_lane,cell_area_um2,5291.55
aec_lane,core_area_um2,21049.8
aec_lane,die_area_um2,21681.6
aec_lane,excepted_endpoints,0
aec_lane,exceptions,4
aec_lane,hold_slack_ns,0.008558
aec_lane,period_ns,0.889
aec_lane,power_mw,39.9459
aec_lane,setup_slack_ns,0.002328
aec_lane,synth_cells,37667
aec_lane,timed_endpoints,17520
aec_lane,wire_length_um,282022
aec_shared,bench_frame_cycles,4145
aec_shared,cell_area_um2,7937.96
aec_shared,core_area_um2,46719.1
aec_shared,die_area_um2,47689
aec_shared,excepted_endpoints,0
aec_shared,exceptions,4
aec_shared,hold_slack_ns,0.003721
aec_shared,period_ns,0.889
aec_shared,power_mw,77.7866
aec_shared,setup_slack_ns,0.007578
aec_shared,synth_cells,58597
aec_shared,timed_endpoints,24846
aec_shared,wire_length_um,692939
aec_top,bench_frame_cycles,4145
aec_top,cell_area_um2,3905.09
aec_top,core_area_um2,151408
aec_top,die_area_um2,154859
aec_top,excepted_endpoints,1406
aec_top,exceptions,10
aec_top,hold_slack_ns,0.010899
aec_top,max_delays_ns,0.889
aec_top,period_ns,0.889
aec_top,power_mw,252.407
aec_top,setup_slack_ns,0.009877
aec_top,synth_cells,23617
aec_top,timed_endpoints,16792
aec_top,wire_length_um,454755
