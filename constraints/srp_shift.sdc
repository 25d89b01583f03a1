# srp scan shift mode

# Clocks
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift mode: both clock muxes pass clk_scan and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester holds clk_core low, and the clock muxes block it anyway.
set_case_analysis 0 [get_ports clk_core]
# Shift mode: the tester holds clk_ring low, and the clock muxes block it anyway.
set_case_analysis 0 [get_ports clk_ring]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Data transition limit of the block
# The library's tables end at a 2.51 ns edge, with their last span from
# 1.26 ns. Edges are held to 1.5 ns, under a fifth of the clock period, so
# that a weak gate on a long net is mended rather than timed from that span.
set_max_transition 1.5 [current_design]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

# clk_scan: scan chains, 40% of the period each way
set_input_delay {*}$scan -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0.0 [get_ports {scan_out[*]}]

# clk_scan: resets, which the tester drives like scan data while they bypass their synchronizers
set resets [get_ports {rst_core_n rst_ring_n}]
set_input_delay {*}$scan -max 16.0 $resets
set_input_delay {*}$scan -min 0.0 $resets

# clk_scan: functional pins, which follow the chains in this mode, at 40% of the period
set inputs [get_ports {smp_* clu_valid clu_data[*] out_ready ring_in_*}]
set outputs [get_ports {clu_ready out_valid out_data[*] ring_out_*}]
set_input_delay {*}$scan -max 16.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max 16.0 $outputs
set_output_delay {*}$scan -min 0.0 $outputs
