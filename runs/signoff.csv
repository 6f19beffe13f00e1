name,figure,value
m13_slice,bench_cycles,279867
m13_slice,bench_request_latency_max,2
m13_slice,bench_tributaries_clean,84
m13_slice,cell_area_um2,1.04877e+06
m13_slice,core_area_um2,2.42749e+06
m13_slice,die_area_um2,2.49747e+06
m13_slice,excepted_endpoints,302
m13_slice,exceptions,14
m13_slice,hold_slack_ns,0.083218
m13_slice,max_delays_ns,5
m13_slice,period_ns,7.348
m13_slice,power_mw,22.5136
m13_slice,setup_slack_ns,0.675284
m13_slice,synth_cells,35814
m13_slice,timed_endpoints,57592
m13_slice,wire_length_um,3.49298e+06
m13_slice_eco,bench_cycles,279867
m13_slice_eco,bench_request_latency_max,2
m13_slice_eco,bench_tributaries_clean,84
m13_slice_eco,cell_area_um2,1.06739e+06
m13_slice_eco,core_area_um2,2.42749e+06
m13_slice_eco,die_area_um2,2.49747e+06
m13_slice_eco,excepted_endpoints,302
m13_slice_eco,exceptions,14
m13_slice_eco,hold_slack_ns,0.07052
m13_slice_eco,max_delays_ns,5
m13_slice_eco,period_ns,7.348
m13_slice_eco,power_mw,23.1254
m13_slice_eco,setup_slack_ns,0.50679
m13_slice_eco,synth_cells,37800
m13_slice_eco,timed_endpoints,57592
m13_slice_eco,wire_length_um,3.54916e+06
