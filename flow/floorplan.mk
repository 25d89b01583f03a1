# Floorplan, macros, rows, power grid

# Outline: SRP_CORE_WIDTH and SRP_CORE_HEIGHT come from the level
# (flow/levels), at this starting utilization. Lengths are in um.
export SRP_UTILIZATION = 0.52
export SRP_DIE_MARGIN = 10.08

# Macro stack
export SRP_WEST_INSET = 30
export SRP_CHANNEL = 100
export SRP_PAIR_GAP = 20
export SRP_MACRO_HALO = 10

export PRE_FLOORPLAN_TCL = $(SRP_FLOW)/floorplan.tcl
export MAKE_TRACKS = $(SRP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(SRP_FLOW)/route_layers.tcl
export REMOVE_ABC_BUFFERS = 1

export MACRO_PLACEMENT_TCL = $(SRP_FLOW)/macros.tcl
export TAPCELL_TCL = $(SRP_FLOW)/rows.tcl

# Scan flops go in before the grid, since scan replacement crashes on IHP once it exists
export PRE_PDN_TCL = $(SRP_FLOW)/scan_replace.tcl
export PDN_TCL = $(SRP_FLOW)/pdn.tcl
