# gdr_top: fill small holes in the routing

# A net's own wires can close a ring around a hole smaller than the kit's
# least hole area, which the router does not check. Such a hole lies inside
# one net's metal, so a patch of that net's metal over it removes it without
# touching another net. The holes and their nets come from the GDS and the DEF
# (scripts/small_holes.py).
source [file join [file dirname [info script]] setup.tcl]

set holes_file $::env(HOLES_FILE)
open_top_stage final
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc to_dbu_value {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Patch each hole with its net's metal
set in [open $holes_file]
set patched 0
while {[gets $in line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign $line layer_name x0 y0 x1 y1 area net_name
  set layer [$tech findLayer $layer_name]
  set net [$block findNet $net_name]
  if {$layer eq "NULL" || $net eq "NULL"} {
    error "holes: no layer $layer_name or no net $net_name"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer [to_dbu_value $x0] [to_dbu_value $y0] [to_dbu_value $x1] [to_dbu_value $y1] NONE
  puts "holes: $layer_name hole of $area um2 at ($x0, $y0) filled with $net_name"
  incr patched
}
close $in
puts "holes: $patched holes filled"

save_stage holes 1
write_db [stage_path final]
write_def [stage_path final def]
puts "holes: saved [stage_path final]"
