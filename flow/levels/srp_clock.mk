# Level srp: clock tree settings, read by the tree stage and the clock report

# Skew schedule: the SRAM clock group's offset from the clk_core register
# mean at the slow corner, in ns
export SRP_SRAM_OFFSET = -1.3

# Delay buffers ahead of clock-gate branches whose registers all arrive late
# come out after the tree (flow/clock_procs.tcl): with them the latest
# register of run 35 arrived at 3.126 ns at sign-off, against the
# specification's 3.0 ns
export SRP_LATE_BRANCHES = 1

# Hold margin of the ECO's hold repair, in ns: the schedule's tolerance
export SRP_ECO_HOLD_MARGIN = 0.15
