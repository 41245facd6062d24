name,figure,value
cfr_lane,bench_cycles_per_sample,3.997
cfr_lane,bench_latency_cycles,269
cfr_lane,cell_area_um2,4350.82
cfr_lane,core_area_um2,9980.01
cfr_lane,die_area_um2,10416.2
cfr_lane,excepted_endpoints,0
cfr_lane,exceptions,2
cfr_lane,hold_slack_ns,0.014686
cfr_lane,period_ns,1
cfr_lane,power_mw,30.0045
cfr_lane,setup_slack_ns,0.02721
cfr_lane,synth_cells,23639
cfr_lane,timed_endpoints,22638
cfr_lane,wire_length_um,149349
cfr_lane_1_1,bench_cycles_per_sample,3.997
cfr_lane_1_1,bench_latency_cycles,269
cfr_lane_1_1,bench_null_leak_clear_db,-62.94
cfr_lane_1_1,bench_null_leak_db,-12.75
cfr_lane_1_1,bench_null_leak_worst_db,-4.78
cfr_lane_1_1,cell_area_um2,4355.85
cfr_lane_1_1,core_area_um2,9980.01
cfr_lane_1_1,die_area_um2,10416.2
cfr_lane_1_1,excepted_endpoints,0
cfr_lane_1_1,exceptions,2
cfr_lane_1_1,hold_slack_ns,0.014126
cfr_lane_1_1,period_ns,1
cfr_lane_1_1,power_mw,30.0125
cfr_lane_1_1,setup_slack_ns,0.02721
cfr_lane_1_1,synth_cells,23684
cfr_lane_1_1,timed_endpoints,22654
cfr_lane_1_1,wire_length_um,149839
cfr_lane_2_1,bench_cycles_per_sample,3.997
cfr_lane_2_1,bench_latency_cycles,269
cfr_lane_2_1,bench_null_leak_clear_db,-64.49
cfr_lane_2_1,bench_null_leak_db,-15.13
cfr_lane_2_1,bench_null_leak_worst_db,-4.78
cfr_lane_2_1,cell_area_um2,5410.83
cfr_lane_2_1,core_area_um2,11733.3
cfr_lane_2_1,die_area_um2,12207.4
cfr_lane_2_1,excepted_endpoints,0
cfr_lane_2_1,exceptions,2
cfr_lane_2_1,hold_slack_ns,0.014411
cfr_lane_2_1,period_ns,1
cfr_lane_2_1,power_mw,32.2442
cfr_lane_2_1,setup_slack_ns,0.035463
cfr_lane_2_1,synth_cells,30263
cfr_lane_2_1,timed_endpoints,26938
cfr_lane_2_1,wire_length_um,186550
cfr_lane_3_0,bench_cycles_per_sample,3.997
cfr_lane_3_0,bench_latency_cycles,269
cfr_lane_3_0,bench_null_leak_clear_db,-64.49
cfr_lane_3_0,bench_null_leak_db,-15.13
cfr_lane_3_0,bench_null_leak_worst_db,-4.78
cfr_lane_3_0,cell_area_um2,5417.59
cfr_lane_3_0,core_area_um2,11733.3
cfr_lane_3_0,die_area_um2,12207.4
cfr_lane_3_0,excepted_endpoints,0
cfr_lane_3_0,exceptions,2
cfr_lane_3_0,hold_slack_ns,0.015317
cfr_lane_3_0,period_ns,1
cfr_lane_3_0,power_mw,24.0201
cfr_lane_3_0,setup_slack_ns,0.034826
cfr_lane_3_0,synth_cells,30342
cfr_lane_3_0,timed_endpoints,26960
cfr_lane_3_0,wire_length_um,186844
cfr_lane_g4,bench_cycles_per_sample,3.997
cfr_lane_g4,bench_latency_cycles,269
cfr_lane_g4,bench_null_leak_clear_db,-64.49
cfr_lane_g4,bench_null_leak_db,-15.13
cfr_lane_g4,bench_null_leak_worst_db,-4.78
cfr_lane_g4,cell_area_um2,5410.83
cfr_lane_g4,core_area_um2,11733.3
cfr_lane_g4,die_area_um2,12207.4
cfr_lane_g4,excepted_endpoints,0
cfr_lane_g4,exceptions,2
cfr_lane_g4,hold_slack_ns,0.015189
cfr_lane_g4,period_ns,1
cfr_lane_g4,power_mw,32.2285
cfr_lane_g4,setup_slack_ns,0.035669
cfr_lane_g4,synth_cells,30205
cfr_lane_g4,timed_endpoints,26926
cfr_lane_g4,wire_length_um,185162
cfr_projection,bench_cycles_per_sample,3.997
cfr_projection,bench_latency_cycles,269
cfr_projection,cell_area_um2,4368.88
cfr_projection,core_area_um2,12414.5
cfr_projection,die_area_um2,13000.3
cfr_projection,excepted_endpoints,0
cfr_projection,exceptions,2
cfr_projection,hold_slack_ns,0.015437
cfr_projection,period_ns,1
cfr_projection,power_mw,23.7693
cfr_projection,setup_slack_ns,0.023919
cfr_projection,synth_cells,21415
cfr_projection,timed_endpoints,23460
cfr_projection,wire_length_um,189167
cfr_projection_3_0,bench_cycles_per_sample,3.997
cfr_projection_3_0,bench_latency_cycles,269
cfr_projection_3_0,bench_null_leak_clear_db,-64.49
cfr_projection_3_0,bench_null_leak_db,-15.13
cfr_projection_3_0,bench_null_leak_worst_db,-4.78
cfr_projection_3_0,cell_area_um2,4347.09
cfr_projection_3_0,core_area_um2,12414.5
cfr_projection_3_0,die_area_um2,13000.3
cfr_projection_3_0,excepted_endpoints,0
cfr_projection_3_0,exceptions,2
cfr_projection_3_0,hold_slack_ns,0.015407
cfr_projection_3_0,period_ns,1
cfr_projection_3_0,power_mw,13.7
cfr_projection_3_0,setup_slack_ns,0.030876
cfr_projection_3_0,synth_cells,21497
cfr_projection_3_0,timed_endpoints,23468
cfr_projection_3_0,wire_length_um,186748
cfr_projection_g4,bench_cycles_per_sample,3.997
cfr_projection_g4,bench_latency_cycles,269
cfr_projection_g4,bench_null_leak_clear_db,-64.49
cfr_projection_g4,bench_null_leak_db,-15.13
cfr_projection_g4,bench_null_leak_worst_db,-4.78
cfr_projection_g4,cell_area_um2,4368.88
cfr_projection_g4,core_area_um2,12414.5
cfr_projection_g4,die_area_um2,13000.3
cfr_projection_g4,excepted_endpoints,0
cfr_projection_g4,exceptions,2
cfr_projection_g4,hold_slack_ns,0.015437
cfr_projection_g4,period_ns,1
cfr_projection_g4,power_mw,23.7693
cfr_projection_g4,setup_slack_ns,0.023919
cfr_projection_g4,synth_cells,21415
cfr_projection_g4,timed_endpoints,23460
cfr_projection_g4,wire_length_um,189167
cfr_top,bench_cycles_per_sample,3.997
cfr_top,bench_latency_cycles,269
cfr_top,cell_area_um2,1870.92
cfr_top,core_area_um2,64095.8
cfr_top,die_area_um2,64095.8
cfr_top,excepted_endpoints,0
cfr_top,exceptions,2
cfr_top,hold_slack_ns,0.015486
cfr_top,period_ns,1
cfr_top,power_mw,145.942
cfr_top,setup_slack_ns,0.052577
cfr_top,synth_cells,5259
cfr_top,timed_endpoints,15170
cfr_top,wire_length_um,111114
cfr_top_1_1,bench_cycles_per_sample,3.997
cfr_top_1_1,bench_latency_cycles,269
cfr_top_1_1,bench_null_leak_clear_db,-62.94
cfr_top_1_1,bench_null_leak_db,-12.75
cfr_top_1_1,bench_null_leak_worst_db,-4.78
cfr_top_1_1,cell_area_um2,1871.21
cfr_top_1_1,core_area_um2,64095.8
cfr_top_1_1,die_area_um2,64095.8
cfr_top_1_1,excepted_endpoints,0
cfr_top_1_1,exceptions,2
cfr_top_1_1,hold_slack_ns,0.015486
cfr_top_1_1,period_ns,1
cfr_top_1_1,power_mw,145.989
cfr_top_1_1,setup_slack_ns,0.051614
cfr_top_1_1,synth_cells,5259
cfr_top_1_1,timed_endpoints,15170
cfr_top_1_1,wire_length_um,112077
cfr_top_2_1,bench_cycles_per_sample,3.997
cfr_top_2_1,bench_latency_cycles,269
cfr_top_2_1,bench_null_leak_clear_db,-64.49
cfr_top_2_1,bench_null_leak_db,-15.13
cfr_top_2_1,bench_null_leak_worst_db,-4.78
cfr_top_2_1,cell_area_um2,2161.51
cfr_top_2_1,core_area_um2,72100
cfr_top_2_1,die_area_um2,72100
cfr_top_2_1,excepted_endpoints,0
cfr_top_2_1,exceptions,2
cfr_top_2_1,hold_slack_ns,0.013953
cfr_top_2_1,period_ns,1
cfr_top_2_1,power_mw,155.045
cfr_top_2_1,setup_slack_ns,0.067102
cfr_top_2_1,synth_cells,5259
cfr_top_2_1,timed_endpoints,15170
cfr_top_2_1,wire_length_um,122113
cfr_top_3_0,bench_cycles_per_sample,3.997
cfr_top_3_0,bench_latency_cycles,269
cfr_top_3_0,bench_null_leak_clear_db,-64.49
cfr_top_3_0,bench_null_leak_db,-15.13
cfr_top_3_0,bench_null_leak_worst_db,-4.78
cfr_top_3_0,cell_area_um2,2244.39
cfr_top_3_0,core_area_um2,72100
cfr_top_3_0,die_area_um2,72100
cfr_top_3_0,excepted_endpoints,0
cfr_top_3_0,exceptions,2
cfr_top_3_0,hold_slack_ns,0.013761
cfr_top_3_0,period_ns,1
cfr_top_3_0,power_mw,112.129
cfr_top_3_0,setup_slack_ns,0.066665
cfr_top_3_0,synth_cells,5258
cfr_top_3_0,timed_endpoints,15170
cfr_top_3_0,wire_length_um,125125
cfr_top_g4,bench_cycles_per_sample,3.997
cfr_top_g4,bench_latency_cycles,269
cfr_top_g4,bench_null_leak_clear_db,-64.49
cfr_top_g4,bench_null_leak_db,-15.13
cfr_top_g4,bench_null_leak_worst_db,-4.78
cfr_top_g4,cell_area_um2,2161.51
cfr_top_g4,core_area_um2,72100
cfr_top_g4,die_area_um2,72100
cfr_top_g4,excepted_endpoints,0
cfr_top_g4,exceptions,2
cfr_top_g4,hold_slack_ns,0.013953
cfr_top_g4,period_ns,1
cfr_top_g4,power_mw,154.982
cfr_top_g4,setup_slack_ns,0.067102
cfr_top_g4,synth_cells,5259
cfr_top_g4,timed_endpoints,15170
cfr_top_g4,wire_length_um,122113
