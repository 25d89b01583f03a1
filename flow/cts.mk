# Clock tree

# The kit's fanout limit of 8 also binds clock buffers
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Port budgets follow the built tree, so timing repair waits for the SDC to be read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SRP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03
