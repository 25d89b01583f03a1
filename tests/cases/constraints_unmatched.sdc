# Bad constraints for check_placed: a misspelt port, and the output stream left without a budget
create_clock -name clk_core -period 8.51 [get_ports clk_core]
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports clk_scan]
set_input_delay -clock clk_core 3.8 [get_ports {smp_*}]
set_input_delay -clock clk_core 5.5 [get_ports {clu_valid clu_data[*] cluster_ready}]
