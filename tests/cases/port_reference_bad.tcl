# Port budgets from a bad reference, for the tree stage's check

source [file join $::env(FLOW_DIR) setup.tcl]
set ::corners [list $slow_corner $fast_corner]
open_top_stage cts
set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc
note_port_reference func

# Read capture's constraints as if before the tree, so its budgets count from the ideal edge
if {$::env(BAD_CASE) eq "ideal"} {
  set ::clock_tree_built 0
  add_test_modes {} capture
  set ::clock_tree_built 1
  dict set ::port_references capture $::core_reference
}

# Give capture a spare flop as its reference, which capture does not clock
if {$::env(BAD_CASE) eq "unclocked"} {
  add_test_modes {} capture
  dict set ::port_references capture [list -clock core_clk -reference_pin [get_pins spare_0_flop_0/CLK]]
}

check_port_references
