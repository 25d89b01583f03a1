# Routing and finishing

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(SRP_FLOW)/route_capacity.tcl

# Fill only: decap cells go in by their own step, ahead of detailed routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# The stock metrics report never ends once clocks are propagated, because
# test_mode selects the clock ahead of the port budgets' reference pins; the
# project's own reports replace it from here on
export SKIP_REPORT_METRICS = 1
