# Clock of the late SRAM clock case; d is left without an input delay

create_clock -name clk_core -period 8.51 [get_ports clk_core]
set_clock_uncertainty -hold 0.05 [all_clocks]
