# Level srp256: 256 sample periods in 1024-word banks

SRP_DESIGN_FILE = designs/srp256.json
SRP_BUILD = build/srp256

# Banks, then the output FIFO, which keeps the base's macro
SRP_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# Outline from the level's first synthesis (util_report.tcl, make outline):
# 562,994 um2 of cells (ABC's buffers removed) and 2,414,639 um2 of macros
# at 52% and an aspect of 1.3 give a core of 2098.56 x 2729.16 um (51.99%)
# in a die of 2118.72 x 2751.84 um (5.83 mm2). Lengths are in um.
export SRP_CORE_WIDTH = 2098.56
export SRP_CORE_HEIGHT = 2729.16

# Global route holds back 65% of Metal2 and 50% of Metal3, as placement
# does; the spine, twice as wide as the base's, routes without overflow
# (run 30)
export SRP_ROUTE_METAL2 = 0.65
export SRP_ROUTE_METAL3 = 0.5
