# gdr_top placement

source [file join [file dirname [info script]] setup.tcl]

open_top_stage scan
read_constraints $func_sdc

# The SRAMs and partitions stay where the floorplan put them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Put a buffer on every switching port, so the outside sees one known driver and load.
# The test controls are under case analysis, which buffer_ports passes over, so
# they get their buffers by hand and their trees from repair_design.
buffer_ports -inputs -outputs -buffer_cell $::port_buffer
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $::port_buffer -net [[$block findBTerm $port] getNet] \
    -buffer_name ${port}_port -net_name ${port}_buffered
}

# Put the output stream's port buffers into the merger's region where the
# merger has an output stage, since the placer keeps other cells out of it.
# Timing repair would otherwise also replace them with logic on these
# critical ports, so they are kept as they are.
if {[llength [get_cells -quiet u_merger.u_output_stage.*]]} {
  set merger [$block findRegion merger]
  set stream_buffers 0
  foreach port [concat [get_ports {out_data[*] out_sector[*] out_event[*]}] [get_ports {out_last out_valid out_ready}]] {
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
      $merger addInst [$iterm getInst]
      set_dont_touch [[$iterm getInst] getName]
      incr stream_buffers
    }
  }
  puts "place: $stream_buffers output stream port buffers in the merger's region"
}

# Put each fitter port's buffer into its sector's input region, where there is one
for {set sector 0} {$sector < 4} {incr sector} {
  set region [$block findRegion input$sector]
  if {$region eq "NULL"} continue
  set port_buffers 0
  foreach port [get_ports fit${sector}_*] {
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
      $region addInst [$iterm getInst]
      incr port_buffers
    }
  }
  puts "place: $port_buffers fitter port buffers in sector $sector's input region"
}

# Padding keeps the cells that break npc.2 beside some neighbours apart.
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

# Place for timing, from the places that the scan stitch was made on.
global_placement -timing_driven -skip_initial_place -density $place_density -pad_left 1 -pad_right 1

# Where the settings ask for it, take out the buffers that the placer's timing
# iterations kept, which it sized on a placement not yet spread, so that the
# repair below buffers the nets on the final places
if {[info exists place_rebuffer]} {
  set kept {}
  foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]] && [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      lappend kept [$inst getName]
    }
  }
  if {[llength $kept]} {
    remove_buffers {*}$kept
  }
  puts "place: [llength $kept] buffers that the placer kept taken out"
}

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -case_ports

detailed_placement
improve_placement

# Repair again on the legal places, since legalizing and swapping stretch some nets past their slew limit.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -case_ports
detailed_placement
check_placement -verbose

# Add spare cells where the settings ask for them, in the regions that they
# land in
if {[info exists spare_mix]} {
  source [file join $flow_dir .. lib spares.tcl]
  add_spares [[$block findBTerm clk] getNet] [[$block findBTerm scan_en] getNet]
  global_connect
  check_placement -verbose
}

# Where the settings ask for it, stitch the chains again on the final places,
# spares included. The timing-driven placement saw the first stitch's links
# and pulled registers along them.
if {[info exists scan_link_cap]} {
  source [file join $flow_dir restitch.tcl]
  restitch_scan_chains $scan_chains $scan_link_cap
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10 -case_ports
  detailed_placement
  check_placement -verbose
}

save_stage place 1

# timing at the slow corner
estimate_parasitics -placement
set slow [lindex $::corners 0]
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes $slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > [report_path place_setup.rpt]
report_checks -path_delay max -scenes $slow -group_path_count 100 -format end -digits 3 \
  > [report_path place_setup_ends.rpt]
report_failing_paths -format tsv -max_count 200 -scene $slow -file [report_path place_failing.tsv]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path place_electrical.rpt]
report_design_area

# congestion estimate from a trial global route
check_routability -report_file [report_path place_congestion.rpt]
