name,figure,value
srp,bench_latency_cycles,10
srp,bench_window_cycles,27
srp,cell_area_um2,868455
srp,core_area_um2,3.96707e+06
srp,die_area_um2,4.05293e+06
srp,excepted_endpoints,168
srp,exceptions,15
srp,hold_slack_ns,-0.07497
srp,max_delays_ns,8.51
srp,period_ns,8.51
srp,power_mw,85.5122
srp,setup_slack_ns,-0.293084
srp,synth_cells,36109
srp,timed_endpoints,36904
srp,wire_length_um,2.96021e+06
