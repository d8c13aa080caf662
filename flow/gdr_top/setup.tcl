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
set die_margin 20.0
set south_strip 70.0
set sram_grid 6.9
set sram_grid_offset 0.8
set row_halo 2.0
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
set scan_place_density 0.60
set place_density 0.55

# constraints by mode
set func_sdc [file join $root constraints gdr_top_func.sdc]
set shift_sdc [file join $root constraints gdr_top_shift.sdc]

# Partition views. Until the partition has been placed, the stand-in from its
# planned outline takes its place, with pins but no timing arcs.
set chain_views [file join $root build gdr_chain views]
set chain_lef [file join $chain_views gdr_chain.lef]
set chain_libs {}
foreach corner $::corners {
  lappend chain_libs $corner [file join $chain_views gdr_chain_$corner.lib]
}
if {![file exists $chain_lef]} {
  set chain_lef [file join $build_dir standin gdr_chain.lef]
  set chain_libs {}
  puts "setup: no partition views yet, using the stand-in $chain_lef"
}

# Read the libraries with the partition's timing views, then a saved stage.
proc open_top_stage {previous} {
  global chain_libs
  read_libraries 1
  foreach {corner lib} $chain_libs {
    read_liberty -corner $corner $lib
  }
  read_db [stage_path $previous]
  set_corner_rc
  puts "[clock format [clock seconds] -format %T] opened [stage_path $previous]"
}
