# gdr_top routing

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clock.tcl]

set ::corners [list $slow_corner $fast_corner]
open_top_stage cts
set ::clock_tree_built 1
read_constraints $func_sdc

# Route globally on met1 to met5
# The adjustments are set here rather than before placement, because the placer
# reads them too and would inflate the cells.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
global_route -congestion_report_file [report_path congestion.rpt] -verbose

# Repair antennas on the global routes
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path grt_electrical.rpt]
save_stage grt

# Repair antennas on the global routes
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path grt_electrical.rpt]
save_stage grt

# Put decoupling cells into the free sites where the supply drops most, where
# the settings ask for them. A decap may not abut a cell that placement pads
# for npc.2, since its own npc shapes break the rule there.
if {[info exists decap_cells]} {
  analyze_power_grid -net VPWR -corner $slow_corner
  insert_decap -target_cap $decap_sites -cells $decap_cells -net VPWR
  set block [ord::get_db_block]
  set padded_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $npc_padded_cells} {
      set box [$inst getBBox]
      dict set padded_edges [list [$box yMin] [$box xMin]] 1
      dict set padded_edges [list [$box yMin] [$box xMax]] 1
    }
  }
  # Keep the sites near the partitions' and SRAMs' pins free for the diodes
  # that antenna repair puts there. With decaps in them, a partition input
  # kept an antenna violation through every round (run lp-3).
  set dbu [$block getDbUnitsPerMicron]
  set pin_reach [expr {round($decap_pin_clearance * $dbu)}]
  set pin_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend pin_boxes [list [expr {[$rect xMin] - $pin_reach}] [expr {[$rect yMin] - $pin_reach}] \
          [expr {[$rect xMax] + $pin_reach}] [expr {[$rect yMax] + $pin_reach}]]
      }
    }
  }
  set decaps 0
  set removed 0
  set near_pins 0
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[dict exists $padded_edges [list [$box yMin] [$box xMin]]] || [dict exists $padded_edges [list [$box yMin] [$box xMax]]]} {
      odb::dbInst_destroy $inst
      incr removed
      continue
    }
    set near 0
    foreach pin $pin_boxes {
      lassign $pin x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set near 1
        break
      }
    }
    if {$near} {
      odb::dbInst_destroy $inst
      incr near_pins
    } else {
      incr decaps
    }
  }
  global_connect
  puts "route: $decaps decoupling cells placed, $removed beside padded cells and $near_pins near block pins removed"
}

# Route in detail
route_in_detail [report_path detail_drc.rpt] [report_path detail_antenna.rpt]
save_stage detail

# Plan the clock trim on the extracted wires
# Estimates from the placement and the global routes put some ends of the tree
# up to 0.5 ns from their extracted arrival. Ends that arrive early are listed
# with the count of short buffers that they need, and the forwarded clock gets
# one more, as in the clock tree stage. Extraction drops the router's
# patches, so the trim stage applies the plan to the saved database.
set chain_slow_lib [dict get $chain_libs $slow_corner]
set slow_rules [file join $::rules_dir rules.openrcx.sky130A.[dict get $::corner_rc $slow_corner].calibre]
extract_parasitics -ext_model_file $slow_rules -for_timing
open_spare_gates
set arrivals [dict create]
foreach end [tree_ends] {
  dict set arrivals [$end getName] [cell_arrival $end]
}
set forwarded [lmap inst [forwarded_clock_buffers] { $inst getName }]
set target [tcl::mathfunc::max {*}[dict values [dict remove $arrivals {*}$forwarded]]]

# Where the settings ask for it, bring the top's ends to the partitions' own
# arrival rather than to the latest end, since the partitions hold most of
# the flops and cannot be trimmed. Ends later than that stay as they are.
if {[info exists clock_trim_to_partitions]} {
  set partition_arrivals {}
  foreach end [tree_ends] {
    foreach iterm [[[$end findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [is_partition_pin $iterm]} {
        lappend partition_arrivals [dict get $arrivals [$end getName]]
        break
      }
    }
  }
  if {[llength $partition_arrivals] != 4} {
    error "route: found [llength $partition_arrivals] partition taps among the tree ends, not 4"
  }
  puts [format "route: latest end %.3f ns, partitions at %.3f ns" $target [mean $partition_arrivals]]
  set target [mean $partition_arrivals]
}
set plan [open [report_path clock_trim.txt] w]
dict for {name arrival} $arrivals {
  set short [expr {$target - $arrival}]
  if {$name in $forwarded} {
    set short [expr {$short + $clock_trim_step}]
  }
  set count [expr {int(round($short / $clock_trim_step))}]
  if {$short > $clock_balance_tolerance && $count > 0} {
    puts $plan [list $name $count [format %.3f $short]]
  }
}
close $plan
shut_spare_gates
puts [format "route: tree ends from %.3f to %.3f ns at %s" [tcl::mathfunc::min {*}[dict values $arrivals]] $target \
  $slow_corner]
foreach name $forwarded {
  puts [format "route: forwarded clock at %.3f ns" [dict get $arrivals $name]]
}
