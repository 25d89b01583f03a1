# Level srp: clock tree settings, read by the tree stage and the clock report

# Skew schedule: the SRAM clock group's offset from the clk_core register
# mean at the slow corner, in ns. The lines are as fast as buffers every
# 450 um make them, and the FIFO pair's line, about 1.4 mm, arrives about
# 0.3 ns after the bank lines. With the late-branch step below, the register
# mean came 0.17 ns earlier, and the group's mean read 1.147 ns early at
# sign-off (run 36), against 1.3 ns planned before. A register root delay
# would bring it nearer, but it takes the latest register past 3.0 ns, so
# the plan is 1.25 ns.
export SRP_SRAM_OFFSET = -1.25

# Delay buffers ahead of clock-gate branches whose registers all arrive late
# come out after the tree (flow/clock_procs.tcl): with them the latest
# register of run 35 arrived at 3.126 ns at sign-off, against the
# specification's 3.0 ns
export SRP_LATE_BRANCHES = 1

# Hold margin of the ECO's hold repair, in ns: the schedule's tolerance
export SRP_ECO_HOLD_MARGIN = 0.15
