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
