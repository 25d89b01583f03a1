# Port budgets count from the registers' mean clock arrival, which exists only
# now: read the constraints again on the built tree, then repair and legalize
set ::clock_tree_built 1
read_sdc $::env(SRP_ROOT)/constraints/srp_flow.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
