name,figure,value
umnak_lane,bench_sample_cycles,9
umnak_lane,bench_transform_cycles,5515
umnak_lane,cell_area_um2,4346.98
umnak_lane,core_area_um2,17880.9
umnak_lane,die_area_um2,18173.1
umnak_lane,excepted_endpoints,0
umnak_lane,exceptions,3
umnak_lane,hold_slack_ns,0.00514
umnak_lane,period_ns,0.9042
umnak_lane,power_mw,24.1357
umnak_lane,setup_slack_ns,0.022341
umnak_lane,synth_cells,25189
umnak_lane,timed_endpoints,22785
umnak_lane,wire_length_um,175291
umnak_mod,bench_sample_cycles,9
umnak_mod,bench_transform_cycles,5515
umnak_mod,cell_area_um2,6272.86
umnak_mod,core_area_um2,230774
umnak_mod,die_area_um2,231930
umnak_mod,excepted_endpoints,1508
umnak_mod,exceptions,13
umnak_mod,hold_slack_ns,0.021613
umnak_mod,max_delays_ns,10.8506
umnak_mod,period_ns,0.9042
umnak_mod,power_mw,226.093
umnak_mod,setup_slack_ns,0.006354
umnak_mod,synth_cells,22516
umnak_mod,timed_endpoints,38533
umnak_mod,wire_length_um,735921
