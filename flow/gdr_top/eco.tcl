# gdr_top ECO round

source [file join [file dirname [info script]] setup.tcl]

set ::corners [list $slow_corner $fast_corner]
open_top_stage final
set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc
note_port_reference func

# Time every mode on sign-off's parasitics
set spef_files {}
foreach corner $::corners {
  dict set spef_files $corner [file join $::env(ECO_SPEF_DIR) $corner.spef]
  read_spef -corner $corner [dict get $spef_files $corner]
}
# Where the settings ask for it, capture goes first and every mode's port
# budgets must count from a register that its clock reaches, as in the tree stage
if {[info exists test_modes_capture_first]} {
  add_test_modes $spef_files {capture shift}
} else {
  add_test_modes $spef_files
}
if {[info exists check_port_references]} {
  check_port_references
}

# Count what sign-off would fail
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
  + [sta::max_fanout_violation_count]}]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew, load or fanout misses" $setup_slack $hold_slack $limit_misses]
if {$setup_slack >= 0 && $hold_slack >= 0 && $limit_misses == 0} {
  puts "eco: nothing to mend, final.odb stays as it is"
  exit
}

# Note every cell's master and place
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}
clear_fill
set before [cell_places]

# Repair on sign-off's wires, only what fails
# Hold repair mends only the ends that miss the ECO's own small margin. Timed
# on sign-off's parasitics the round needs little in hand, and with the clock
# tree stage's margin it padded some 4,900 ends that already passed. Routing
# the mended nets again moved their hold by up to 0.04 ns, which a margin of
# 0.03 ns did not cover.
set eco_hold_margin 0.06
global_route -start_incremental
if {$limit_misses} {
  repair_limits 0
}
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
}

# Legalize only new and resized cells
# The others are locked for the moment, so that their wires stay valid.
# Where the settings ask for it, the site on each side of every fixed cell
# that placement pads is blocked while the cells are placed, since the
# legalizer keeps a fixed cell's padding free only for cells that are padded
# themselves, and a cell already in such a site is placed again.
set block [ord::get_db_block]
set pad_blockages {}
set pad_sites [dict create]
if {[info exists eco_pad_new_cells]} {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED} || [[$inst getMaster] getName] ni $npc_padded_cells} continue
    set box [$inst getBBox]
    foreach {x0 x1} [list [expr {[$box xMin] - $site}] [$box xMin] [$box xMax] [expr {[$box xMax] + $site}]] {
      lappend pad_blockages [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
      dict lappend pad_sites [$box yMin] [list $x0 $x1]
    }
  }
  puts "eco: [llength $pad_blockages] sites blocked beside fixed padded cells"
}
proc in_pad_site {inst} {
  global pad_sites
  set box [$inst getBBox]
  if {![dict exists $pad_sites [$box yMin]]} {
    return 0
  }
  foreach range [dict get $pad_sites [$box yMin]] {
    lassign $range x0 x1
    if {[$box xMin] < $x1 && [$box xMax] > $x0} {
      return 1
    }
  }
  return 0
}
set locked {}
set replaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[dict size $pad_sites] && [in_pad_site $inst]} {
      incr replaced
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[dict size $pad_sites]} {
  puts "eco: $replaced cells in a blocked site placed again"
}
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement
foreach blockage $pad_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unroute the nets of every cell that is new, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
puts "eco: [dict size $touched] nets to route again"

# Route the changes
global_route -end_incremental
route_in_detail [report_path eco_drc.rpt] [report_path eco_antenna.rpt]

# Fill the rows
filler_placement $::fill_cells
global_connect
check_placement

save_stage eco 1
write_db [stage_path final]
write_def [stage_path final def]
puts "eco: saved [stage_path final]"
