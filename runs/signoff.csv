name,figure,value
m13_slice,bench_cycles,220969
m13_slice,bench_request_latency_max,2
m13_slice,bench_tributaries_clean,84
m13_slice,cell_area_um2,1.01415e+06
m13_slice,core_area_um2,2.39908e+06
m13_slice,die_area_um2,2.46865e+06
m13_slice,excepted_endpoints,306
m13_slice,exceptions,14
m13_slice,hold_slack_ns,0.047433
m13_slice,max_delays_ns,5
m13_slice,period_ns,7.348
m13_slice,power_mw,40.8846
m13_slice,setup_slack_ns,0.571487
m13_slice,synth_cells,37906
m13_slice,timed_endpoints,56142
m13_slice,wire_length_um,3.45738e+06
m13_slice_eco,bench_cycles,220969
m13_slice_eco,bench_request_latency_max,2
m13_slice_eco,bench_tributaries_clean,84
m13_slice_eco,cell_area_um2,1.03127e+06
m13_slice_eco,core_area_um2,2.39908e+06
m13_slice_eco,die_area_um2,2.46865e+06
m13_slice_eco,excepted_endpoints,306
m13_slice_eco,exceptions,14
m13_slice_eco,hold_slack_ns,0.071526
m13_slice_eco,max_delays_ns,5
m13_slice_eco,period_ns,7.348
m13_slice_eco,power_mw,41.5261
m13_slice_eco,setup_slack_ns,0.438956
m13_slice_eco,synth_cells,40110
m13_slice_eco,timed_endpoints,56142
m13_slice_eco,wire_length_um,3.49208e+06
