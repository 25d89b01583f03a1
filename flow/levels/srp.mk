# Level srp: the base, 128 sample periods

SRP_DESIGN_FILE = design.json
SRP_BUILD = build

# Banks and output FIFO
SRP_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist

# Outline frozen with the RTL (see the specification's floorplan): core
# 1746.24 x 2271.78 um, 52% of the frozen synthesized area at an aspect of
# 1.3, in a die of 1766.40 x 2294.46 um. floorplan.tcl sets CORE_AREA and
# DIE_AREA from these. Lengths are in um.
export SRP_CORE_WIDTH = 1746.24
export SRP_CORE_HEIGHT = 2271.78

# Global route holds back 60% of Metal2 and 45% of Metal3, against the 65%
# and 50% that placement and the clock tree see. At 65% and 50% the spine
# overflowed by one to six tracks where the lower bank channel meets it,
# among the crossbar's select logic at the spine's west edge, and global
# route did not clear it in 140 iterations (run 29). On the same clock-tree
# database the lower shares routed without overflow in 26 iterations, at
# 22.7% of the resources. Placed with the lower shares as well, the spine
# overflowed again at bank 1's corner (run 31), so placement keeps the old
# ones.
export SRP_ROUTE_METAL2 = 0.60
export SRP_ROUTE_METAL3 = 0.45
