# gdr_chain placement

source flow/gdr_chain/setup.tcl
open_stage scan
read_constraints $sdc_func

# Buffer the ports
# scan_en is under case analysis in func, so buffer_ports passes it over; it gets its own
# buffer here and its tree from repair_design below.
buffer_ports -buffer_cell $::port_buffer
set block [ord::get_db_block]
insert_buffer -buffer_cell $::port_buffer -net [[$block findBTerm scan_en] getNet] \
  -buffer_name scan_en_port -net_name scan_en_buffered

# Place for timing
set_placement_padding -masters $::tie_cell -left 1 -right 1
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# Repair slew, load and fanout
# -case_ports lets the repair reach scan_en, which otherwise keeps its 5,500 loads on one net.
repair_design -case_ports
detailed_placement
global_connect
estimate_parasitics -placement

# Report
set ss [lindex $::corners 0]
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -scenes $ss -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
  > [report_path place_setup.rpt]
report_checks -path_delay max -scenes $ss -group_path_count 50 -format end -digits 3 \
  > [report_path place_setup_ends.rpt]
report_checks -path_delay max -scenes $ss -digits 3

# Add spare cells where the settings ask for them, in the stage boxes that they
# land in, before the boxes are released
if {[info exists spare_mix]} {
  source flow/lib/spares.tcl
  add_spares [[$block findBTerm clk] getNet] [[$block findBTerm scan_en] getNet]
  global_connect
  check_placement
}

# Release the stage boxes
# The placer keeps every cell outside a box that is not in it, so clock and repair buffers
# added later would be pushed into the spine. The U is set by now, and the cells stay put.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

save_stage place 1
