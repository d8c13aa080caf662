# gdr_top floorplan judged at global route

source [file join [file dirname [info script]] setup.tcl]

set ::corners [list $slow_corner $fast_corner]
open_top_stage place
read_constraints $func_sdc

# Route the placed top globally as the routing stage does, congestion allowed
# The router writes no congestion report where there is none, so an old one goes first.
file delete -force [report_path route_check_congestion.rpt]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [report_path route_check_congestion.rpt] -allow_congestion -verbose \
  -guide_file [report_path route_check.guide]

# Timing on the global routes, before the clock tree
estimate_parasitics -global_routing
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 3 > [report_path route_check_setup.rpt]
report_worst_slack -max -digits 3

# Count the gcells that the congestion report lists
set count 0
if {[file exists [report_path route_check_congestion.rpt]]} {
  set in [open [report_path route_check_congestion.rpt]]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $in
}
puts "route_check: $count congested gcell edges in [report_path route_check_congestion.rpt]"

# Map the routes' demand over the die from the guides
write_def [report_path route_check.def]
set adjustments [join [lmap {layer fraction} $layer_adjustments { string cat $layer = $fraction }] ,]
exec python3 [file join $::env(FLOW_SCRIPTS) congestion_map.py] --def [report_path route_check.def] \
  --guides [report_path route_check.guide] --adjustments $adjustments --report [report_path route_check_map.txt]
puts "route_check: demand map in [report_path route_check_map.txt]"
