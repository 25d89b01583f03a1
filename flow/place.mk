# Placement

export PLACE_DENSITY = 0.60

# Wirelength-driven, with the scan chains in the netlist
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SRP_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(SRP_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(SRP_FLOW)/place_connect.tcl
