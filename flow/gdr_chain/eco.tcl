# gdr_chain ECO round

source flow/gdr_chain/setup.tcl

set ::corners [list $slow_corner $fast_corner]
open_stage final
set ::clock_tree_built 1
read_constraints $sdc_func

# Read sign-off's parasitics
set spef_dir $::env(ECO_SPEF_DIR)
foreach corner $::corners {
  read_spef -corner $corner [file join $spef_dir $corner.spef]
}

# Count what sign-off would fail
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew, load or fanout misses" \
  $setup_slack $hold_slack $limit_misses]
if {$setup_slack >= 0 && $hold_slack >= 0 && $limit_misses == 0} {
  puts "eco: nothing to repair, the final database stays"
  exit
}

# Note each cell's master and place
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}
remove_fillers
set before [cell_places]

# Repair on sign-off's wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the new and resized cells alone
# Every other cell is locked, so that its wires stay valid.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unroute the nets whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [llength $locked]}] cells new or changed, [dict size $touched] nets to route"

# Route the changes
global_route -end_incremental
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
detailed_route -output_drc [report_path eco_drc.rpt] \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file [report_path eco_antenna.rpt]

# Fill the rows
filler_placement $::fill_cells
global_connect
check_placement

save_stage eco 1
write_db [stage_path final]
write_def [stage_path final def]
puts "eco: saved [stage_path final]"
