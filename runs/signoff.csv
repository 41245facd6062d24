name,figure,value
cfr_lane,bench_cycles_per_sample,3.997
cfr_lane,bench_latency_cycles,269
cfr_lane,cell_area_um2,4329.11
cfr_lane,core_area_um2,9980.01
cfr_lane,die_area_um2,10416.2
cfr_lane,excepted_endpoints,0
cfr_lane,exceptions,2
cfr_lane,hold_slack_ns,0.014916
cfr_lane,period_ns,1
cfr_lane,power_mw,29.9273
cfr_lane,setup_slack_ns,0.033412
cfr_lane,synth_cells,23639
cfr_lane,timed_endpoints,22638
cfr_lane,wire_length_um,150861
