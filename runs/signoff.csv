name,figure,value
srp,bench_latency_cycles,10
srp,bench_window_cycles,27
srp,cell_area_um2,820571
srp,core_area_um2,3.96707e+06
srp,die_area_um2,4.05293e+06
srp,excepted_endpoints,168
srp,exceptions,15
srp,hold_slack_ns,0.148605
srp,max_delays_ns,8.51
srp,period_ns,8.51
srp,power_mw,76.4316
srp,setup_slack_ns,0.457253
srp,synth_cells,38091
srp,timed_endpoints,36944
srp,wire_length_um,3.02745e+06
srp256,bench_latency_cycles,10
srp256,bench_window_cycles,27
srp256,cell_area_um2,845463
srp256,core_area_um2,5.72731e+06
srp256,die_area_um2,5.83038e+06
srp256,excepted_endpoints,170
srp256,exceptions,15
srp256,hold_slack_ns,0.160047
srp256,max_delays_ns,8.51
srp256,period_ns,8.51
srp256,power_mw,92.3367
srp256,setup_slack_ns,0.328898
srp256,synth_cells,38606
srp256,timed_endpoints,37354
srp256,wire_length_um,3.07594e+06
