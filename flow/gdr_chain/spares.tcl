# gdr_chain settings of release 1.5

# Spare cells
# Every register lies within 150 um of a cluster on the routed partition. The
# clusters are placed to 135 um, since the tree stage and timing repair move
# registers by up to a few tens of um after them.
source flow/lib/spare_mix.tcl
set spare_cover_radius 135.0
set spare_unit_pattern ""
set spare_unit_min 0
set spare_control {{} 0 0}

# Spare gates
# Up to four clusters within 300 um share a gate. One gate for the whole
# partition drew less power, but its flops' clock pins reached 155 ps of slew
# at tt in shift and their scan inputs missed hold (run sp-6).
