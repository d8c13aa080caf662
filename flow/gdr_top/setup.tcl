# gdr_top session setup

set ::block gdr_top
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. lib setup.tcl]
source [file join $flow_dir .. lib stage.tcl]

set design gdr_top
set build_dir $::build_dir
set root $::root
set sram_master $::sram_name

# Floorplan
# The SRAMs' pins are on all four edges, so every SRAM keeps a corridor on
# each side. SRAM top edges sit on the grid below, where their pins routed.
set aspect 1.5
set sram_corridor 60.0
set chain_channel 25.0
set chain_pin_grid 0.46
set die_margin 20.0
set south_strip 70.0
set sram_grid 6.9
set sram_grid_offset 0.8
set row_halo 2.0
set output_stage_height 120.0
set min_routing_layer met1
set max_routing_layer met5

# Pins
set south_pin_pitch 2.76
set west_pin_pitch 1.36

# Power grid
set met4_width 1.6
set met4_pitch 40.48
set met4_offset 10.12
set met5_width 1.6
set met5_pitch 27.2
set met5_offset 13.6

# Scan
set scan_chains 8

# Placement
# Cells whose npc shapes break npc.2 beside some neighbours get a site of padding
# on each side at every legalization: conb_1, and o21ai_0, which broke it
# against an and2_0 in the top's GDS.
set npc_padded_cells [list $::tie_cell sky130_fd_sc_hd__o21ai_0]
set scan_place_density 0.60
set place_density 0.55

# Corners of repair
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

# Clock tree
# A root buffer at the pin drives a trunk along the band's middle line, and two
# drivers on it each drive half the band. Eight leaves across the band each tap
# their registers and their clock gates, and each partition has a tap at its pin.
# The builder makes the trees below the register taps, and every gate drives
# leaves of at most 32 registers. Delay cells then set each tap's arrival.
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tap_buffer sky130_fd_sc_hd__clkbuf_16
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set clock_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_2
set clock_trim_cell sky130_fd_sc_hd__clkbuf_4
set clock_gate_cells sky130_fd_sc_hd__sdlclkp_*
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_trunk_drivers 2
set clock_leaves 8
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 24
set clock_cluster_diameter 60
set clock_max_skew 0.10
set clock_leaf_size 32
set clock_leaf_span 100
set clock_balance_tolerance 0.08
set clock_balance_rounds 5
set clock_trim_step 0.2
# A trim buffer's delay at ff, and the forwarded clock's hold margin at its port
# in shift beyond the constraints' own uncertainty
set clock_trim_step_fast 0.065
set forwarded_hold_margin 0.05

# Timing repair
set setup_margin 0.05
set hold_margin 0.12

# Routing
# The band carries the sectors' buses east and west and fans them out under
# the partitions' pins. With the partition's cuts (0.6 on met1, 0.45 on met2) it
# overflowed there by about 320 tracks, with 0.4 on both by 3, and with 0.3 on
# both by 1, at the west end of u_chain0's input pins.
set layer_adjustments {met1 0.25 met2 0.3 met3 0.05 met4 0.1 met5 0.05}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_rounds 3

# Settings of a later release, which replace some of the above
if {[info exists ::env(TOP_SETTINGS)] && $::env(TOP_SETTINGS) ne ""} {
  source $::env(TOP_SETTINGS)
}

# constraints by mode
set func_sdc [file join $root constraints gdr_top_func.sdc]
set shift_sdc [file join $root constraints gdr_top_shift.sdc]
set test_sdc [dict create shift $shift_sdc capture [file join $root constraints gdr_top_capture.sdc]]

# port budgets after the tree
source [file join $flow_dir ports.tcl]

# partition views from its routed database
set chain_views [file join $root build gdr_chain views]
set chain_lef [file join $chain_views gdr_chain.lef]
set chain_libs {}
foreach corner $::corners {
  lappend chain_libs $corner [file join $chain_views gdr_chain_$corner.lib]
}
foreach view [concat $chain_lef [dict values $chain_libs]] {
  if {![file exists $view]} {
    error "setup: no partition view $view; run make chain-views first"
  }
}

# Add the test modes beside the functional one, at each loaded corner, so that
# repair sees scan, shift and capture paths too. With parasitics files given
# by corner, each scene reads its corner's file.
proc add_test_modes {{spef_files {}} {modes {shift capture}}} {
  global test_sdc chain_libs
  foreach mode $modes {
    set sdc [dict get $test_sdc $mode]
    set_mode $mode
    read_constraints $sdc
    note_port_reference $mode
    foreach corner $::corners {
      set libraries [list [cell_liberty $corner] [sram_liberty] [dict get $chain_libs $corner]]
      if {[dict exists $spef_files $corner]} {
        read_spef -name ${mode}_$corner [dict get $spef_files $corner]
        define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef ${mode}_$corner
      } else {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
      }
    }
  }
  set_corner_rc
  set_mode func
}

# The test controls in each mode
set test_controls {
  func {test_mode 0 scan_en 0}
  shift {test_mode 1 scan_en 1}
  capture {test_mode 1 scan_en 0}
}

# Repair the slew and load limits on every net, the test controls' trees too.
# Those nets are constant under case analysis in every mode, so the estimate
# gives them no wire and the repair passes them over. The case analysis is
# lifted while the repair runs and then set again in each loaded mode.
proc repair_limits {{estimate 1}} {
  global test_controls
  dict for {mode controls} $test_controls {
    set_mode $mode
    unset_case_analysis [get_ports [dict keys $controls]]
  }
  set_mode func
  if {$estimate} {
    estimate_parasitics -placement
  }
  repair_design -slew_margin 10 -cap_margin 10 -case_ports
  dict for {mode controls} $test_controls {
    set_mode $mode
    dict for {port value} $controls {
      set_case_analysis $value [get_ports $port]
    }
  }
  set_mode func
}

# Outputs of the register reset's mask: the output ports that s_axi_aresetn
# reaches through logic
proc reset_mask_ports {} {
  set block [ord::get_db_block]
  set ports {}
  set seen {}
  set nets [list [[$block findBTerm s_axi_aresetn] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [$master isSequential] || [$master isBlock]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [get_ports $ports]
}

# Empty the rows of their filler cells before cells are added. Where the
# settings place decaps, only the fill cells go, since remove_fillers would
# take the decaps with them.
proc clear_fill {} {
  if {![info exists ::decap_cells]} {
    remove_fillers
    return
  }
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::fill_cells} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "removed $removed fill cells, decaps kept"
}

# Read the libraries with the partition's timing views, then a saved stage.
proc open_top_stage {previous} {
  global chain_libs
  read_libraries 1
  foreach {corner lib} $chain_libs {
    if {$corner in $::corners} {
      read_liberty -corner $corner $lib
    }
  }
  read_db [stage_path $previous]
  set_corner_rc
  puts "[clock format [clock seconds] -format %T] opened [stage_path $previous]"
}

# Route in detail, then repair antennas and route again until none is left
# The detailed wires break the rule on about 500 nets that the global routes
# did not show. Two rounds of repair and routing clear them. The first round
# always runs, because the repair keeps a margin that the check does not, and
# sign-off's check failed a net into an SRAM pin by 1% that passed here.
proc route_in_detail {drc_report antenna_report} {
  global min_routing_layer max_routing_layer antenna_rounds antenna_margin diode_cell
  detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    if {$round > 1 && ![check_antennas]} break
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -verbose 1
  }
  # Where the settings ask for it, a net that the bridges did not mend gets
  # diodes alone in one more round
  if {[info exists ::antenna_diode_round] && [check_antennas]} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin -diode_only
    detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -verbose 1
  }
  if {[info exists ::antenna_region_diodes] && [check_antennas]} {
    region_diodes $antenna_report
    detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -verbose 1
  }
  check_antennas -report_file $antenna_report
}

# Put a diode beside each gate of a net that still breaks the rule, in the
# gate's region. The repair's own diodes join no region, so next to a sector
# input's port buffer, inside its region, they found no site, and the net kept
# its violation through every round (fit3_data[36], run sp-8).
proc region_diodes {report} {
  global diode_cell
  check_antennas -report_file $report
  set in [open $report]
  set net_name ""
  set nets {}
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net_name]} continue
    if {[string match *VIOLATED* $line] && $net_name ne "" && $net_name ni $nets} {
      lappend nets $net_name
    }
  }
  close $in
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_cell]
  set diodes {}
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set gate [$iterm getInst]
      set diode [odb::dbInst_create $block $master "region_diode_[llength $diodes]"]
      [$diode findITerm DIODE] connect $net
      $diode setLocation {*}[$gate getLocation]
      $diode setPlacementStatus PLACED
      if {[$gate getGroup] ne "NULL"} {
        [$gate getGroup] addInst $diode
      } elseif {[$gate getRegion] ne "NULL"} {
        [$gate getRegion] addInst $diode
      }
      lappend diodes $diode
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  puts "route: [llength $diodes] diodes beside the gates of [llength $nets] nets that still broke the antenna rule"
}
