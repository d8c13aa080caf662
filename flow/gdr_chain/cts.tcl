# gdr_chain clock tree

source flow/gdr_chain/setup.tcl

# Load the slow and fast corners alone
set ::corners [list $slow_corner $fast_corner]
open_stage place
read_constraints $sdc_func

# Pull the port buffers to their pins
# The placer draws a port buffer toward its loads, up to 465 um away. Into an input, that
# wire breaks the antenna rule at the buffer's gate, and either way the top would see it
# as part of the partition's boundary path. Buffers go to the first row, under their pins.
set block [ord::get_db_block]
set first_row [[$block getCoreArea] yMin]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $first_row
  incr moved
}
puts "pulled $moved port buffers to their pins"
detailed_placement
estimate_parasitics -placement

# Build the tree from the south-edge clk pin
# The bound on skew keeps the tree balanced. Without it the builder trades skew for slack,
# and the top, which reaches this pin one insertion delay early, would see it as skew.
set_placement_padding -masters $::tie_cell -left 1 -right 1
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -apply_ndr none
report_cts -out_file [report_path cts.rpt]

# Give every gated branch a tree
# The builder may leave a clock gate with ten sinks or fewer unbuffered, which sign-off
# counts as a missing tree, so such a net gets one buffer of its own.
foreach inst [$block getInsts] {
  if {![string match $clock_gate_cells [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads [llength [$net getITerms]]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {__(clkbuf|buf|clkinv|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [$net getName] \
      -buffer_name [$inst getName]_leaf -net_name [$net getName]_leaf
    puts "buffered gated clock [$net getName] ([expr {$loads - 1}] sinks)"
  }
}
detailed_placement

# Time the ports from the built tree
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# Report the tree
set skew_report [report_path cts_skew.rpt]
file delete $skew_report
foreach corner $::corners {
  report_clock_latency -scenes $corner -digits 3 >> $skew_report
  report_clock_skew -scenes $corner -digits 3 >> $skew_report
}

# Repair setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement

# Report
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 3 > [report_path cts_setup.rpt]
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 3 > [report_path cts_hold.rpt]

save_stage cts
