# Floorplan, macros, rows, power grid

# Outline frozen with the RTL (see the specification's floorplan): core
# 1746.24 x 2271.78 um, 52% of the frozen synthesized area at an aspect of
# 1.3, in a die of 1766.40 x 2294.46 um. floorplan.tcl sets CORE_AREA and
# DIE_AREA from these. Lengths are in um.
export SRP_CORE_WIDTH = 1746.24
export SRP_CORE_HEIGHT = 2271.78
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
