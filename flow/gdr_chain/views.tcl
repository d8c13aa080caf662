# gdr_chain views for the top

source flow/gdr_chain/setup.tcl

# Load one corner alone
# With several loaded, every view gets the slow corner's clock-to-output, which would hide
# hold misses at the top.
set corner $::env(VIEW_CORNER)
if {$corner ni $::corners} {
  error "VIEW_CORNER must be one of $::corners"
}
set ::corners [list $corner]
open_stage final
set ::clock_tree_built 1

# Read the constraints without the port drivers
# write_timing_model counts an input's driving cell into every arc from that port.
set views_dir [file join $::build_dir views]
file mkdir $views_dir
set in [open $sdc_func]
set lines [lsearch -all -inline -not -regexp [split [read $in] "\n"] {^\s*set_driving_cell\s}]
close $in
set view_sdc [file join $views_dir gdr_chain_func_$corner.sdc]
set out [open $view_sdc w]
puts $out [join $lines "\n"]
close $out
read_constraints $view_sdc

# Extract the routed wires with the corner's rules
set rules [file join $::rules_dir rules.openrcx.sky130A.[dict get $::corner_rc $corner].calibre]
extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_latency -digits 3

# Write the timing model
write_timing_model -corner $corner -library_name gdr_chain_$corner -cell_name gdr_chain \
  [file join $views_dir gdr_chain_$corner.lib]

# Write the abstract and the netlist once, in the slow corner's session
if {$corner eq $slow_corner} {
  write_abstract_lef [file join $views_dir gdr_chain.lef]
  write_verilog [file join $views_dir gdr_chain.v]
}
write_spef [file join $views_dir gdr_chain_$corner.spef]
