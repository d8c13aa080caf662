# gdr_top clock trim after routing

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clock.tcl]

# The first pass applies the route stage's plan to the detailed routes, and the
# second the forwarded clock's plan to the trimmed database.
set pass [expr {[info exists ::env(TRIM_PASS)] ? $::env(TRIM_PASS) : 1}]
set ::corners [list $slow_corner $fast_corner]
open_top_stage [dict get {1 detail 2 final} $pass]
set ::clock_tree_built 1
read_constraints $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put the planned buffers in front of the early tree ends, with the rows of a
# filled database emptied first
if {$pass == 2} {
  clear_fill
}
set clock_cells {}
global_route -start_incremental
set in [open [report_path [dict get {1 clock_trim.txt 2 forwarded_trim.txt} $pass]]]
set plan [read $in]
close $in
foreach entry [split [string trim $plan] "\n"] {
  lassign $entry name count
  set end [$block findInst $name]
  unset_dont_touch $name
  pad_cell $end $clock_trim_cell $count
  set_dont_touch $name
}
set_dont_touch [lmap inst $clock_cells { $inst getName }]
puts "trim: [llength $clock_cells] buffers in front of [llength [split [string trim $plan] "\n"]] tree ends"

# Legalize the new buffers alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $clock_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the changed nets again
foreach inst $clock_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
route_in_detail [report_path route_drc.rpt] [report_path antenna.rpt]

# Fill the rows
filler_placement $::fill_cells
global_connect
check_placement

# Save before any extraction, which drops the router's patches
if {$pass == 1} {
  save_stage route 1
}
write_db [stage_path final]
write_def [stage_path final def]
puts "saved [stage_path final]"
