# gdr_chain clock tree

source flow/gdr_chain/setup.tcl
source flow/lib/clock.tcl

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

# Sort the clock's loads into bands along the spine
# Every clock gate and every free-running register hangs from the band of the chain that
# holds it. The south strip's registers join the first band.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set center [expr {([$core xMin] + [$core xMax]) / 2}]
set floor [expr {[$core yMin] + int($fold_south_strip * $dbu)}]
set band_height [expr {([$core yMax] - $floor) / double($clock_spine_bands)}]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set band [expr {max(0, min($clock_spine_bands - 1, int(floor(($y - $floor) / $band_height))))}]
  set kind [expr {[string match $clock_gate_cells [[[$iterm getInst] getMaster] getName]] ? "gate" : "register"}]
  dict lappend sinks [list $band $kind] $iterm
  $iterm disconnect
}

set ::clock_cells {}

# Drive the spine from a root buffer at the pin
# One net runs up the fold's middle, on met4 by its direction, and reaches every band's
# buffer within a few picoseconds, so the bands need no balancing among themselves.
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set spine [clock_net clock_spine]
add_clock_buffer clock_spine_root $clock_root_buffer $pin_x [expr {[$core yMin] + $dbu}] $clock_net $spine

# Tap each band, and give its free-running registers a buffer in place of a gate, so
# that they arrive with the registers behind the band's gates
for {set band 0} {$band < $clock_spine_bands} {incr band} {
  set band_net [clock_net clock_band_${band}_out]
  set band_y [expr {$floor + ($band + 0.5) * $band_height}]
  add_clock_buffer clock_band_$band $clock_band_buffer $center $band_y $spine $band_net
  if {[dict exists $sinks [list $band gate]]} {
    foreach iterm [dict get $sinks [list $band gate]] {
      $iterm connect $band_net
    }
  }
  if {![dict exists $sinks [list $band register]]} continue
  set registers [dict get $sinks [list $band register]]
  set free [clock_net clock_free_${band}_out]
  add_clock_buffer clock_free_$band $clock_free_delay_buffer $center $band_y $band_net $free
  split_leaves $free $registers $clock_free_leaf_size $clock_leaf_span $clock_leaf_buffer clock_free_$band
  puts [format "cts: band %d, %d gates, %d free registers" $band \
    [llength [expr {[dict exists $sinks [list $band gate]] ? [dict get $sinks [list $band gate]] : {}}]] [llength $registers]]
}

# Split each gate's registers west and east between buffers
# Two leaves of 32 registers each and a short gate output save about 0.3 ns at ss on a
# single buffer across the stage.
foreach inst [$block getInsts] {
  if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
    gate_leaves $inst $clock_leaf_size $clock_leaf_span $clock_gate_cell $clock_leaf_buffer
  }
}
puts "cts: [llength $clock_cells] clock buffers"

# Legalize the tree's cells and keep them there
set_placement_padding -masters $::tie_cell -left 1 -right 1
detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $clock_cells { $inst getName }]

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
