# srp functional mode

# Clocks
create_clock -name clk_core -period 8.51 [get_ports clk_core]
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional mode: the clock muxes pass clk_core and clk_ring, and every scan flop takes its data input.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shift is off, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the tester holds clk_scan low, and the clock muxes block it anyway.
set_case_analysis 0 [get_ports clk_scan]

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
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# clk_core: samples, west edge
set samples [get_ports {smp_valid smp_first smp_time[*] smp_data[*]}]
set_input_delay {*}$core -max 3.8 $samples
set_input_delay {*}$core -min 0.0 $samples

# clk_core: cluster link, north edge
set clusters [get_ports {clu_valid clu_data[*]}]
set_input_delay {*}$core -max 5.5 $clusters
set_input_delay {*}$core -min 0.0 $clusters
set_output_delay {*}$core -max 5.5 [get_ports clu_ready]
set_output_delay {*}$core -min 0.0 [get_ports clu_ready]

# clk_core: output stream, east edge
set stream [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -max 3.4 $stream
set_output_delay {*}$core -min 0.0 $stream
set_input_delay {*}$core -max 4.3 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]

# clk_core: scan chains 0 to 6, quiet in this mode, at 40% of the period so that no pin is left open
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3.404 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.404 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# clk_ring: register ring, south edge, 40% of the period each way
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 40.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 40.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# clk_ring: scan chain 7, which holds the ring node's registers, at 40% of the period
set_input_delay {*}$ring -max 40.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 40.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets, each with a start at its own domain's clock
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring 0.0 [get_ports rst_ring_n]
# rst_core_n is asserted asynchronously and released through srp_reset_sync, so only its wire to the clear pins is bounded, by one core period.
set_max_delay -ignore_clock_latency 8.51 -from [get_ports rst_core_n]
# rst_core_n has no hold relation to any clock; its release is synchronized.
set_false_path -hold -from [get_ports rst_core_n]
# rst_ring_n is asserted asynchronously and released through srp_reset_sync in both domains, so only its wire is bounded, by one core period.
set_max_delay -ignore_clock_latency 8.51 -from [get_ports rst_ring_n]
# rst_ring_n has no hold relation to any clock; its release is synchronized.
set_false_path -hold -from [get_ports rst_ring_n]

# Crossings between clk_core and clk_ring
# Ring to core: each crossing is an srp_sync or data held still by a toggle handshake, so only the wire is bounded, by one core period.
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Ring to core: the clocks are asynchronous, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Core to ring: status counters cross the same way, bounded by one core period, well inside the ring period.
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Core to ring: the clocks are asynchronous, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
