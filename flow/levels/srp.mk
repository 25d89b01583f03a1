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

# Global route holds back 60% of Metal2 and 45% of Metal3. At 65% and 50%
# the spine overflowed by one track where the lower bank channel meets it,
# in 10 to 20 gcells of packer logic that global route could not clear in
# 140 iterations; at 60% and 45% it routed the same placement without
# overflow, at 22.7% of the resources (run 29)
export SRP_ADJUST_METAL2 = 0.60
export SRP_ADJUST_METAL3 = 0.45
