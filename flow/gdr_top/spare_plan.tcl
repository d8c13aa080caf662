# gdr_top spare cells

# Spare cells
# A cluster sits over each unit of the top with registers of its own (each
# sector's input, event buffer and replay, the FIFOs, merger, each sector's
# counters and the registers), four more around the counters and registers, where control
# changes land, and more wherever a register is still over 140 um from a
# cluster. The routed top holds every register within 150 um.
source [file join [file dirname [info script]] .. lib spare_mix.tcl]
set spare_cover_radius 140.0
set spare_unit_pattern {^u_counters\.g_sector\\\[\d\\\]|^u_sector\d\.u_[a-z]+|^u_[a-z_]+}
set spare_unit_min 16
set spare_control {{u_registers.* u_counters.*} 4 40.0}

# Spare gates and their leaves
# Up to four clusters within 300 um share a gate, and the leaves behind a spare
# gate span up to 300 um, since they switch only once an ECO opens the gate.
# Eight clusters within 600 um left the gate driving six leaves across the
# band, at 0.96 ns of slew (run sp-5).
set spare_gate_span 300.0
set spare_gate_clusters 4
set spare_leaf_span 300.0

# Regions
# The sector inputs' regions hold their registers and port buffers tight above
# the fitter pins. A cluster inside one left no room beside a port buffer for
# the antenna repair's diode, and fit0_data[27] broke the rule (432 against
# 400, run sp-7). A cluster joins only a region of 20,000 um2 or more, and
# otherwise stands beside it.
set spare_region_min 20000.0

# Antenna repair
# A net that keeps a violation through the diode round gets a diode beside
# each gate, in the gate's region.
set antenna_region_diodes 1

