# gdr_chain routing

source flow/gdr_chain/setup.tcl

set ::corners [list $slow_corner $fast_corner]
open_stage cts
set ::clock_tree_built 1
read_constraints $sdc_func

# Route globally on met1 to met4
# The lower layers lose more capacity, which keeps the guides off the crowded pin layers
# and shortens detailed routing. They are set here, not before placement, because the
# placer reads them too and would inflate cells.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $::tie_cell -left 1 -right 1
global_route -congestion_report_file [report_path congestion.rpt] -verbose

# Repair antennas on the global routes
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement
global_connect

# Judge timing at global route
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 3 > [report_path grt_setup.rpt]
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -digits 3 > [report_path grt_hold.rpt]
save_stage grt

# Route in detail
detailed_route -output_drc [report_path route_drc.rpt] \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file [report_path antenna.rpt]

# Fill the rows
filler_placement $::fill_cells
global_connect
check_placement

# Save before any extraction, which drops the router's patches
save_stage route 1
write_db [stage_path final]
write_def [stage_path final def]
puts "saved [stage_path final]"
