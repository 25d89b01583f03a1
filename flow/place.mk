# Placement

export PLACE_DENSITY = 0.60

# Timing-driven: the chains are stitched before this placement and stay whole
# through its buffer removal and repair (run 06)
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SRP_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(SRP_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(SRP_FLOW)/place_connect.tcl
