name,figure,value
umnak_lane,bench_sample_cycles,9
umnak_lane,bench_transform_cycles,5515
umnak_lane,cell_area_um2,4316.61
umnak_lane,core_area_um2,17880.9
umnak_lane,die_area_um2,18173.1
umnak_lane,excepted_endpoints,0
umnak_lane,exceptions,2
umnak_lane,hold_slack_ns,0.006994
umnak_lane,period_ns,0.9042
umnak_lane,power_mw,39.3279
umnak_lane,setup_slack_ns,0.02649
umnak_lane,synth_cells,25022
umnak_lane,timed_endpoints,22698
umnak_lane,wire_length_um,165582
umnak_mod,bench_sample_cycles,9
umnak_mod,bench_transform_cycles,5515
umnak_mod,cell_area_um2,5940.04
umnak_mod,core_area_um2,230774
umnak_mod,die_area_um2,231930
umnak_mod,excepted_endpoints,2296
umnak_mod,exceptions,12
umnak_mod,hold_slack_ns,0.01328
umnak_mod,max_delays_ns,10.8506
umnak_mod,period_ns,0.9042
umnak_mod,power_mw,389.609
umnak_mod,setup_slack_ns,0.024307
umnak_mod,synth_cells,21832
umnak_mod,timed_endpoints,38084
umnak_mod,wire_length_um,697442
umnak_mod_mute,bench_sample_cycles,9
umnak_mod_mute,bench_transform_cycles,5515
umnak_mod_mute,cell_area_um2,5984.05
umnak_mod_mute,core_area_um2,230774
umnak_mod_mute,die_area_um2,231930
umnak_mod_mute,excepted_endpoints,2296
umnak_mod_mute,exceptions,12
umnak_mod_mute,hold_slack_ns,0.01306
umnak_mod_mute,max_delays_ns,10.8506
umnak_mod_mute,period_ns,0.9042
umnak_mod_mute,power_mw,389.65
umnak_mod_mute,setup_slack_ns,0.022757
umnak_mod_mute,synth_cells,22212
umnak_mod_mute,timed_endpoints,38180
umnak_mod_mute,wire_length_um,704082
