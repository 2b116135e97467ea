name,figure,value
uic_lane,bench_latency_cycles,5
uic_lane,bench_refresh_cycles,5731
uic_lane,cell_area_um2,337640
uic_lane,core_area_um2,1.14552e+06
uic_lane,die_area_um2,1.18903e+06
uic_lane,excepted_endpoints,0
uic_lane,exceptions,8
uic_lane,hold_slack_ns,0.07336
uic_lane,period_ns,9.76562
uic_lane,power_mw,34.3041
uic_lane,setup_slack_ns,0.664438
uic_lane,synth_cells,21907
uic_lane,timed_endpoints,20488
uic_lane,wire_length_um,879054
uic_top,bench_latency_cycles,5
uic_top,bench_refresh_cycles,5731
uic_top,cell_area_um2,370109
uic_top,core_area_um2,7.36285e+06
uic_top,die_area_um2,7.45622e+06
uic_top,excepted_endpoints,9748
uic_top,exceptions,30
uic_top,hold_slack_ns,0.079668
uic_top,max_delays_ns,9.76562
uic_top,period_ns,9.76562
uic_top,power_mw,169.431
uic_top,setup_slack_ns,0.521207
uic_top,synth_cells,20413
uic_top,timed_endpoints,29580
uic_top,wire_length_um,1.69229e+06
uic_top_eco1,bench_latency_cycles,5
uic_top_eco1,bench_refresh_cycles,5731
uic_top_eco1,cell_area_um2,370109
uic_top_eco1,core_area_um2,7.36285e+06
uic_top_eco1,die_area_um2,7.45622e+06
uic_top_eco1,excepted_endpoints,9752
uic_top_eco1,exceptions,30
uic_top_eco1,hold_slack_ns,0.079508
uic_top_eco1,max_delays_ns,9.76562
uic_top_eco1,period_ns,9.76562
uic_top_eco1,power_mw,169.439
uic_top_eco1,setup_slack_ns,0.521208
uic_top_eco1,synth_cells,20366
uic_top_eco1,timed_endpoints,29592
uic_top_eco1,wire_length_um,1.69526e+06
uic_top_eco2,bench_latency_cycles,5
uic_top_eco2,bench_refresh_cycles,5728
uic_top_eco2,cell_area_um2,370261
uic_top_eco2,core_area_um2,7.36285e+06
uic_top_eco2,die_area_um2,7.45622e+06
uic_top_eco2,excepted_endpoints,8576
uic_top_eco2,exceptions,30
uic_top_eco2,hold_slack_ns,0.068136
uic_top_eco2,max_delays_ns,9.76562
uic_top_eco2,period_ns,9.76562
uic_top_eco2,power_mw,168.486
uic_top_eco2,setup_slack_ns,0.449314
uic_top_eco2,synth_cells,19842
uic_top_eco2,timed_endpoints,28384
uic_top_eco2,wire_length_um,1.68365e+06
