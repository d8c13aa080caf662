# gdr_chain views for the top

# Run once for each corner, with CORNER set to one of the kit's corners. The
# abstract LEF is written in the slow corner's session.
set ::block gdr_chain
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. lib setup.tcl]
source [file join $flow_dir .. lib stage.tcl]

set corner $::env(CORNER)
if {$corner ni $::corners} {
  error "chain_views: CORNER must be one of $::corners"
}
set views [file join $::build_dir views]
file mkdir $views

# Load one corner alone. With several loaded, every view gets the slow
# corner's clock-to-output and hides hold misses at the top.
set ::corners [list $corner]
define_corners $corner
read_liberty -corner $corner [cell_liberty $corner]
set_dont_use $::dont_use
read_db [stage_path place]
set_corner_rc

# Time the partition from its own SDC less the driving cells, which
# write_timing_model would count into every arc.
set sdc_in [open [file join $::root constraints gdr_chain_func.sdc]]
set sdc_text {}
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    lappend sdc_text $line
  }
}
close $sdc_in
set sdc_copy [file join $views gdr_chain_func_${corner}.sdc]
set sdc_out [open $sdc_copy w]
puts -nonewline $sdc_out [join $sdc_text "\n"]
close $sdc_out
read_sdc $sdc_copy

estimate_parasitics -placement
write_timing_model -corner $corner -library_name gdr_chain_$corner -cell_name gdr_chain \
  [file join $views gdr_chain_$corner.lib]
puts "chain_views: wrote gdr_chain_$corner.lib"

# abstract
if {$corner eq [lindex [dict keys $::corner_role] 0]} {
  write_abstract_lef [file join $views gdr_chain.lef]
  puts "chain_views: wrote gdr_chain.lef"
}
