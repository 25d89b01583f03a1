name,figure,value
srp,bench_latency_cycles,10
srp,bench_window_cycles,27
srp,cell_area_um2,812428
srp,core_area_um2,3.96707e+06
srp,die_area_um2,4.05293e+06
srp,excepted_endpoints,184
srp,exceptions,15
srp,hold_slack_ns,0.076163
srp,max_delays_ns,8.51
srp,period_ns,8.51
srp,power_mw,76.7017
srp,setup_slack_ns,0.372119
srp,synth_cells,36109
srp,timed_endpoints,36912
srp,wire_length_um,3.02355e+06
srp256,bench_latency_cycles,10
srp256,bench_window_cycles,27
srp256,cell_area_um2,835382
srp256,core_area_um2,5.72731e+06
srp256,die_area_um2,5.83038e+06
srp256,excepted_endpoints,170
srp256,exceptions,15
srp256,hold_slack_ns,0.121452
srp256,max_delays_ns,8.51
srp256,period_ns,8.51
srp256,power_mw,92.067
srp256,setup_slack_ns,0.294529
srp256,synth_cells,36908
srp256,timed_endpoints,37310
srp256,wire_length_um,3.04949e+06
