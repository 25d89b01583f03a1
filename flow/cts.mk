# Clock tree

# The kit's fanout limit of 8 also binds clock buffers. Clock gates count as
# macro sinks, which the tree builder would otherwise cluster four at a time
# over 1.4 mm; their branch then ran 0.7 ns longer than the registers' and
# took 90 delay buffers to balance (run 10).
#
# Without a buffer list the tree builder makes every buffer an sg13g2_buf_16,
# and its dummy loads then balance the light leaves: in release 1.1 the tree
# drew 15.9 mW of the workload's 85.7 mW, half of it in buffers that drive
# a few registers. Leaves start from sg13g2_buf_4, the trunk may use
# sg13g2_buf_8 where one serves, and no dummy loads go in (run 17).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers 300 -sink_clustering_size 8 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 150 \
  -buf_list "sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load

# Port budgets follow the built tree, so timing repair waits for the SDC to be read again
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SRP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(SRP_FLOW)/post_cts.tcl

# Margins for repair after the tree and at global route. Run 11 lost 0.32 ns
# of setup between global route and sign-off's extracted parasitics, and a
# hold margin of 0.03 ns left shift-mode paths at -0.075. The macro inputs
# need the schedule's 0.15 ns tolerance left at both corners, and the write
# data of the far macros had only 0.05 ns at the fast corner (run 11).
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.15

# The level's clock settings: the SRAM group's offset and the late-branch trims
include $(FLOW_DIR)/levels/$(SRP_LEVEL)_clock.mk
