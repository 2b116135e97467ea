name,figure,value
uic_lane,bench_latency_cycles,5
uic_lane,bench_refresh_cycles,5731
uic_lane,cell_area_um2,332977
uic_lane,core_area_um2,1.14552e+06
uic_lane,die_area_um2,1.18903e+06
uic_lane,excepted_endpoints,0
uic_lane,exceptions,8
uic_lane,hold_slack_ns,0.088786
uic_lane,period_ns,9.76562
uic_lane,power_mw,34.3664
uic_lane,setup_slack_ns,0.638845
uic_lane,synth_cells,21907
uic_lane,timed_endpoints,20488
uic_lane,wire_length_um,874526
uic_top,bench_latency_cycles,5
uic_top,bench_refresh_cycles,5731
uic_top,cell_area_um2,362891
uic_top,core_area_um2,7.36285e+06
uic_top,die_area_um2,7.45622e+06
uic_top,excepted_endpoints,9752
uic_top,exceptions,30
uic_top,hold_slack_ns,0.088951
uic_top,max_delays_ns,9.76562
uic_top,period_ns,9.76562
uic_top,power_mw,169.913
uic_top,setup_slack_ns,0.22246
uic_top,synth_cells,20413
uic_top,timed_endpoints,29582
uic_top,wire_length_um,1.69106e+06
