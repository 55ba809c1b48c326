name,figure,value
aec_lane,bench_frame_cycles,4145
aec_lane,cell_area_um2,5279.94
aec_lane,core_area_um2,19561.7
aec_lane,die_area_um2,20171.1
aec_lane,excepted_endpoints,0
aec_lane,exceptions,4
aec_lane,hold_slack_ns,0.000897
aec_lane,period_ns,0.889
aec_lane,power_mw,39.8135
aec_lane,setup_slack_ns,-0.00752
aec_lane,synth_cells,37667
aec_lane,timed_endpoints,17520
aec_lane,wire_length_um,273420
aec_shared,bench_frame_cycles,4145
aec_shared,cell_area_um2,7939.71
aec_shared,core_area_um2,46719.1
aec_shared,die_area_um2,47689
aec_shared,excepted_endpoints,0
aec_shared,exceptions,4
aec_shared,hold_slack_ns,-0.023679
aec_shared,period_ns,0.889
aec_shared,power_mw,77.892
aec_shared,setup_slack_ns,-0.076189
aec_shared,synth_cells,58597
aec_shared,timed_endpoints,24846
aec_shared,wire_length_um,687560
