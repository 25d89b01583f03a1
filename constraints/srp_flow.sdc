# srp implementation constraints: functional and shift paths at once

# test_mode and scan_en stay free here, so that the clock muxes pass all three
# clocks and the shift paths get hold repair along with the functional ones.
# Sign-off holds each mode by case analysis in srp_func.sdc and srp_shift.sdc.

# Clocks
create_clock -name clk_core -period 8.51 [get_ports clk_core]
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk_scan leaves the clock muxes only where the functional clocks do not, so it never meets them on a path.
set_clock_groups -physically_exclusive -group clk_scan -group {clk_core clk_ring}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The block's data transition limit, as sign-off holds it (srp_func.sdc)
set_max_transition 1.5 [current_design]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]
set scan [at_mean_arrival clk_scan]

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

# clk_ring: register ring, south edge
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 40.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 40.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# clk_scan: scan chains and test controls, 40% of the period
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$scan -max 16.0 $test_inputs
set_input_delay {*}$scan -min 0.0 $test_inputs
set_output_delay {*}$scan -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0.0 [get_ports {scan_out[*]}]

# clk_scan: functional pins, which follow the chains in shift mode, at 40% of the period
# The functional budgets above stay, and these join them, so that hold repair sees the shift paths too.
set functional_inputs [get_ports {smp_* clu_valid clu_data[*] out_ready ring_in_*}]
set functional_outputs [get_ports {clu_ready out_valid out_data[*] ring_out_*}]
set_input_delay {*}$scan -max 16.0 -add_delay $functional_inputs
set_input_delay {*}$scan -min 0.0 -add_delay $functional_inputs
set_output_delay {*}$scan -max 16.0 -add_delay $functional_outputs
set_output_delay {*}$scan -min 0.0 -add_delay $functional_outputs

# Asynchronous resets, each with a start at its own domain's clock
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring 0.0 [get_ports rst_ring_n]
# rst_core_n is asserted asynchronously and released through srp_reset_sync, so only its wire is bounded, by one core period.
set_max_delay -ignore_clock_latency 8.51 -from [get_ports rst_core_n]
# rst_core_n has no hold relation to clk_core; its release is synchronized.
set_false_path -hold -from [get_clocks clk_core] -through [get_ports rst_core_n]
# rst_ring_n is asserted asynchronously and released through srp_reset_sync in both domains, so only its wire is bounded, by one core period.
set_max_delay -ignore_clock_latency 8.51 -from [get_ports rst_ring_n]
# rst_ring_n has no hold relation to clk_ring; its release is synchronized.
set_false_path -hold -from [get_clocks clk_ring] -through [get_ports rst_ring_n]

# clk_scan: resets, which the tester drives like scan data while they bypass their synchronizers
# Only the hold side is given here, since the wire bound above already covers the late side.
set_input_delay {*}$scan -min 0.0 -add_delay [get_ports {rst_core_n rst_ring_n}]

# Crossings between clk_core and clk_ring
# Ring to core: each crossing is an srp_sync or data held still by a toggle handshake, so only the wire is bounded, by one core period.
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Ring to core: the clocks are asynchronous, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Core to ring: status counters cross the same way, bounded by one core period.
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Core to ring: the clocks are asynchronous, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
