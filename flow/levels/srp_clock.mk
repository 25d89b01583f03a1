# Level srp: clock tree settings, read by the tree stage and the clock report

# Skew schedule: the SRAM clock group's offset from the clk_core register
# mean at the slow corner, in ns
export SRP_SRAM_OFFSET = -1.3

# The tree builder's delay buffers stay as they are: release 1.2's tree met
# the insertion delay with them
export SRP_LATE_BRANCHES = 0

# Hold margin of the ECO's hold repair, in ns: the schedule's tolerance
export SRP_ECO_HOLD_MARGIN = 0.15
