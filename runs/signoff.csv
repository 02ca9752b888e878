name,figure,value
melospiza_dqe,bench_lane_cycles_per_cell,6
melospiza_dqe,bench_power_from_ns,7252
melospiza_dqe,bench_power_to_ns,11252
melospiza_dqe,cell_area_um2,28127.1
melospiza_dqe,core_area_um2,95223.7
melospiza_dqe,die_area_um2,96825.6
melospiza_dqe,excepted_endpoints,2336
melospiza_dqe,exceptions,19
melospiza_dqe,hold_slack_ns,0.007056
melospiza_dqe,max_delays_ns,0.952
melospiza_dqe,period_ns,0.952
melospiza_dqe,power_mw,262.175
melospiza_dqe,setup_slack_ns,0.024379
melospiza_dqe,synth_cells,143734
melospiza_dqe,timed_endpoints,204441
melospiza_dqe,wire_length_um,2.46558e+06
melospiza_dqe-eco,bench_lane_cycles_per_cell,6
melospiza_dqe-eco,bench_power_from_ns,7229.1
melospiza_dqe-eco,bench_power_to_ns,11229.1
melospiza_dqe-eco,cell_area_um2,27549.9
melospiza_dqe-eco,core_area_um2,95223.7
melospiza_dqe-eco,die_area_um2,96825.6
melospiza_dqe-eco,excepted_endpoints,2336
melospiza_dqe-eco,exceptions,19
melospiza_dqe-eco,hold_slack_ns,0.007313
melospiza_dqe-eco,max_delays_ns,0.952
melospiza_dqe-eco,period_ns,0.952
melospiza_dqe-eco,power_mw,264.456
melospiza_dqe-eco,setup_slack_ns,0.045826
melospiza_dqe-eco,synth_cells,137587
melospiza_dqe-eco,timed_endpoints,207645
melospiza_dqe-eco,wire_length_um,2.41019e+06
