# One cell cut from VPWR

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set pin [$inst findITerm VPWR]
  if {$pin eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
  $pin disconnect
  puts "disconnected [$inst getName]/VPWR"
  break
}
