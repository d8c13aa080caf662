# Constraints of one level and mode, resolved on its final layout

set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
source flow/$level/setup.tcl

# Open the final layout with every corner
if {$level eq "gdr_top"} {
  open_top_stage final
} else {
  open_stage final
}
set ::clock_tree_built 1

# Read the mode's constraints and write them back
# The port budgets count from a register pin that a procedure of the sign-off installation
# picks from the built tree. The file written here names that pin, so it reads without it.
read_constraints [file join $::root constraints ${level}_$mode.sdc]
write_sdc -digits 4 $::env(SDC_OUT)
puts "handoff sdc: wrote $::env(SDC_OUT)"
