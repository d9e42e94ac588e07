name,figure,value
pfb_lane,bench_lane_corr_latency_cycles,16
pfb_lane,bench_samples_per_valid_cycle,2
pfb_lane,cell_area_um2,6306.65
pfb_lane,core_area_um2,10416.1
pfb_lane,die_area_um2,10833.6
pfb_lane,excepted_endpoints,0
pfb_lane,exceptions,2
pfb_lane,hold_slack_ns,0.01204
pfb_lane,period_ns,1
pfb_lane,power_mw,23.5002
pfb_lane,setup_slack_ns,0.02008
pfb_lane,synth_cells,41501
pfb_lane,timed_endpoints,19364
pfb_lane,wire_length_um,169817
pfb_top,bench_corr_latency_cycles,20
pfb_top,bench_samples_per_valid_cycle,2
pfb_top,cell_area_um2,7326.49
pfb_top,core_area_um2,169840
pfb_top,die_area_um2,174155
pfb_top,excepted_endpoints,378
pfb_top,exceptions,16
pfb_top,hold_slack_ns,3.9e-05
pfb_top,max_delays_ns,1.5
pfb_top,period_ns,1
pfb_top,power_mw,270.155
pfb_top,setup_slack_ns,0
pfb_top,synth_cells,42968
pfb_top,timed_endpoints,37479
pfb_top,wire_length_um,597890
