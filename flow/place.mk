# Placement

export PLACE_DENSITY = 0.60

# Timing-driven: the chains are stitched before this placement and stay whole
# through its buffer removal and repair (run 06)
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SRP_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(SRP_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(SRP_FLOW)/place_connect.tcl

# Slew and capacitance margins for every repair_design. Routed nets read up to
# 1.6 times the capacitance that global route estimated (run 11), which left
# 66 pins over the slew limit at sign-off.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
