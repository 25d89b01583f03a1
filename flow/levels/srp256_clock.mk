# Level srp256: clock tree settings, read by the tree stage and the clock report

# Skew schedule: the SRAM clock group's offset from the clk_core register
# mean at the slow corner, in ns. The 1024-word banks read about 0.85 ns
# later, but a larger offset would push the insertion delay past 3.0 ns.
export SRP_SRAM_OFFSET = -1.15

# Delay buffers ahead of clock-gate branches whose registers all arrive late
# come out after the tree (flow/clock_procs.tcl): with them the placed
# tree's latest register was 3.26 ns at the slow corner
export SRP_LATE_BRANCHES = 1

# Hold margin of the ECO's hold repair, in ns. Repair to the schedule's
# 0.15 ns left a bank's A_DIN at 0.117 ns once routed (run 24); 0.02 ns
# more gives the macro-hold check room for the reroute.
export SRP_ECO_HOLD_MARGIN = 0.17
