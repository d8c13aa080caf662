# gdr_top settings of release 1.8

# Release 1.7's settings, with the changes below
source [file join [file dirname [info script]] deep.tcl]

# Scan
# The chains are stitched on the first placement by a shortened order, and
# again on the final placement, with a cap on the link between two flops.
set scan_link_cap 1000.0

# Timing repair at the tree stage and in the ECO round
# Capture's constraints are read before shift's, every mode's port budgets
# must count from a register that its clock reaches, and the tree stage
# writes the hold slack that its repair sees.
set test_modes_capture_first 1
set check_port_references 1
set hold_view_report 1
