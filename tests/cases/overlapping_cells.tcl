# Two cells on one site

set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "PLACED"} continue
  lappend cells $inst
  if {[llength $cells] == 2} break
}
lassign $cells first second
$second setLocation {*}[$first getLocation]
puts "moved [$second getName] onto [$first getName]"
