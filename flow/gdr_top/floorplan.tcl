# gdr_top floorplan

source [file join [file dirname [info script]] setup.tcl]

read_kit 1
read_lef $chain_lef
foreach {corner lib} $chain_libs {
  read_liberty -corner $corner $lib
}
read_verilog [file join $build_dir synth.v]
link_design $design
set_corner_rc
read_constraints $func_sdc

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Convert microns to database units on the 5 nm manufacturing grid.
proc to_dbu {microns} {
  global dbu
  return [expr {int(round($microns * 200.0)) * $dbu / 200}]
}

proc master_size {name} {
  global db dbu
  set master [$db findMaster $name]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# block sizes from their LEF views
lassign [master_size $sram_master] sram_width sram_height
lassign [master_size gdr_chain] chain_width chain_height
puts "floorplan: SRAM $sram_width x $sram_height um, partition $chain_width x $chain_height um"

# row and track grid
set row_site [[lindex [$db getLibs] 0] findSite $::site]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

# Width: a column of stacked SRAMs with both corridors at each end, the four
# partitions and their three channels between them.
set column_width [expr {$sram_corridor + $sram_width + $sram_corridor}]
set core_width [expr {2 * $column_width + 4 * $chain_width + 3 * $chain_channel}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_x0 [expr {ceil($die_margin / $site_width) * $site_width}]
set core_x1 [expr {$core_x0 + $core_width}]
set die_width [expr {$core_x1 + $core_x0}]

# Height: the south strip, the south SRAM row, the band and the partitions.
# The band takes up what is left of a 1.5 to 1 outline. SRAM top edges sit
# 0.8 um above a multiple of 6.9 um, where their pins routed cleanly. The
# partitions are flush with the core's top edge.
proc sram_top {above} {
  global sram_grid sram_grid_offset
  return [expr {ceil(($above - $sram_grid_offset) / $sram_grid) * $sram_grid + $sram_grid_offset}]
}
set die_height_goal [expr {$die_width / $aspect}]
set rows [expr {int(round(($die_height_goal - 2 * $die_margin) / $row_height))}]
set core_y0 [expr {round($die_margin / $row_height) * $row_height}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_height [expr {$core_y1 + $core_y0}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height $core_width [expr {$core_y1 - $core_y0}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $::site
make_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

set core [[ord::get_db_block] getCoreArea]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# macros by master
set srams {}
set chains {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sram_master} {
    lappend srams [$inst getName]
  } elseif {$master eq "gdr_chain"} {
    lappend chains [$inst getName]
  }
}
if {[llength $srams] != 8 || [llength $chains] != 4} {
  error "floorplan: expected 8 SRAMs and 4 partitions, found [llength $srams] and [llength $chains]"
}

# Return the SRAM of a sector that holds the low or high word.
proc sector_sram {sector half} {
  global srams
  set found [lsearch -all -inline -regexp $srams "u_sector${sector}\[./\].*u_$half\$"]
  if {[llength $found] != 1} {
    error "floorplan: no single $half SRAM for sector $sector"
  }
  return [lindex $found 0]
}

proc place_block {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-36s %-5s at (%.3f, %.3f)" $name $orientation $x $y]
}

# Partitions along the north edge, pins down to the band. u_chainK lines up
# with sector K, west to east. Their x origins sit on the met2 track pitch.
# The partition's pins lie on its own met2 tracks, so they then line up with
# the top's, and no wire has to jog into a pin beside the partition's
# obstruction.
set chain_y [expr {$core_y1 - $chain_height}]
set chain_x0 [expr {ceil(($core_x0 + $column_width) / $chain_pin_grid) * $chain_pin_grid}]
set chain_pitch [expr {$chain_width + floor($chain_channel / $chain_pin_grid + 1e-6) * $chain_pin_grid}]
for {set sector 0} {$sector < 4} {incr sector} {
  set name [lsearch -inline -regexp $chains "u_chain$sector\$"]
  set x [expr {$chain_x0 + $sector * $chain_pitch}]
  place_block $name $x $chain_y R0
}

# Stack sectors 0 and 3 in the end columns, a corridor below the top. Both face
# their read ports (south after the flip) to the band, and their read address
# pins to the partitions. The gap keeps the lower SRAM on the SRAM grid.
set stack_gap [expr {ceil(($sram_height + $sram_corridor) / $sram_grid) * $sram_grid - $sram_height}]
set upper_top [expr {floor(($core_y1 - $sram_corridor - $sram_grid_offset) / $sram_grid) * $sram_grid + $sram_grid_offset}]
set upper_y [expr {$upper_top - $sram_height}]
set lower_y [expr {$upper_y - $stack_gap - $sram_height}]
set west_x [expr {$core_x0 + $sram_corridor}]
set east_x [expr {$core_x1 - $sram_corridor - $sram_width}]
place_block [sector_sram 0 high] $west_x $upper_y MX
place_block [sector_sram 0 low] $west_x $lower_y MX
place_block [sector_sram 3 high] $east_x $upper_y R180
place_block [sector_sram 3 low] $east_x $lower_y R180

# South row, sectors 1 and 2 centred on the die with 60 um between SRAMs.
# Write data faces the south strip and read data the band. The mirrored
# SRAM of each pair puts both read address edges into the channel between them.
set row_top [sram_top [expr {$core_y0 + $south_strip + $sram_height}]]
set row_y [expr {$row_top - $sram_height}]
set row_width [expr {4 * $sram_width + 3 * $sram_corridor}]
set row_x [expr {$core_x0 + ($core_width - $row_width) / 2}]
set column 0
foreach sector {1 2} {
  foreach half {low high} orientation {R0 MY} {
    set x [expr {$row_x + $column * ($sram_width + $sram_corridor)}]
    place_block [sector_sram $sector $half] $x $row_y $orientation
    incr column
  }
}
set band_y0 $row_top
set band_y1 $chain_y
puts [format "floorplan: strip %.2f um, band %.2f um from y %.2f to %.2f" \
  [expr {$row_y - $core_y0}] [expr {$band_y1 - $band_y0}] $band_y0 $band_y1]

# Keep the placer out of the channels between SRAMs and between partitions,
# where global routing would overflow at the mouths.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  $blockage setSoft
}
for {set gap 1} {$gap < 4} {incr gap} {
  set x1 [expr {$row_x + $gap * ($sram_width + $sram_corridor)}]
  soft_blockage [expr {$x1 - $sram_corridor}] $row_y $x1 $row_top
  set x1 [expr {$core_x0 + $column_width + $gap * ($chain_width + $chain_channel)}]
  soft_blockage [expr {$x1 - $chain_channel}] $chain_y $x1 $core_y1
}
soft_blockage [expr {$west_x + $sram_width}] $lower_y [expr {$core_x0 + $column_width}] $core_y1
soft_blockage [expr {$core_x1 - $column_width}] $lower_y $east_x $core_y1

# Keep the merger's registers in the south-east corner beside the output
# pins. The placer keeps other cells out of a region. Where the merger has an
# output stage, the region is only the bottom of the corner, so that the
# stage's registers drive the output pins and take out_ready over short wires,
# and the arbitration can sit above it.
set merger_x0 [expr {$row_x + $row_width + $sram_corridor / 2}]
set merger_cells {}
set output_stage 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_merger.* [$inst getName]]} {
    lappend merger_cells $inst
    if {[string match u_merger.u_output_stage.* [$inst getName]]} {
      set output_stage 1
    }
  }
}

# Where the settings ask for it, only the output register and its clock gate
# stay in the corner, at its top below the band, and the arbitration goes to
# the band's east end, where the FIFOs' heads arrive.
if {[info exists merger_arbitration_size]} {
  set output_cells {}
  set arbitration_cells {}
  foreach inst $merger_cells {
    set output 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
        set output 1
      }
    }
    if {$output || [string match *sdlclkp* [[$inst getMaster] getName]]} {
      lappend output_cells $inst
    } else {
      lappend arbitration_cells $inst
    }
  }
  lassign $merger_arbitration_size arbitration_width arbitration_height
  set arbitration [odb::dbRegion_create [ord::get_db_block] merger_arbitration]
  $arbitration setRegionType INCLUSIVE
  odb::dbBox_create $arbitration [to_dbu [expr {$core_x1 - $arbitration_width}]] [to_dbu $band_y0] \
    [to_dbu $core_x1] [to_dbu [expr {$band_y0 + $arbitration_height}]]
  foreach inst $arbitration_cells {
    $arbitration addInst $inst
  }
  puts [format "floorplan: %d merger arbitration cells at the band's east end, %.0f x %.0f um" \
    [llength $arbitration_cells] $arbitration_width $arbitration_height]
  set merger_cells $output_cells
}

set merger_y0 $core_y0
set merger_y1 [expr {$output_stage ? $core_y0 + $output_stage_height : $band_y0}]
if {[info exists merger_arbitration_size]} {
  set merger_y0 [expr {$band_y0 - $merger_output_height}]
}
set merger [odb::dbRegion_create [ord::get_db_block] merger]
$merger setRegionType INCLUSIVE
odb::dbBox_create $merger [to_dbu $merger_x0] [to_dbu $merger_y0] [to_dbu $core_x1] [to_dbu $merger_y1]
foreach inst $merger_cells {
  $merger addInst $inst
}
puts [format "floorplan: %d merger registers in x %.2f to %.2f, y %.2f to %.2f" \
  [llength $merger_cells] $merger_x0 $core_x1 $merger_y0 $merger_y1]

# Pins from the pin order file. South pins group under the logic that they
# feed, west pins sit in the band beside the registers, clk at its middle.
set fit_centres [list \
  [expr {($core_x0 + $row_x) / 2}] \
  [expr {$row_x + $sram_width + $sram_corridor / 2}] \
  [expr {$row_x + 2 * ($sram_width + $sram_corridor) + $sram_width / 2}] \
  [expr {$row_x + 3 * ($sram_width + $sram_corridor) + $sram_width / 2}] \
  [expr {($row_x + $row_width + $core_x1) / 2}]]

set order [open [file join $root doc pin_order.csv]]
gets $order
set groups {}
while {[gets $order line] >= 0} {
  lassign [split $line ,] edge index port bit
  set name [expr {$bit eq "" ? $port : "$port\[$bit\]"}]
  if {$edge eq "south"} {
    set group [expr {[string match fit* $port] ? [string index $port 3] : 4}]
  } else {
    set group west
  }
  dict lappend groups $group $name
}
close $order

# Where the settings give a margin, the end groups start that far inside the
# die and run under the outer SRAMs over the south strip, since the ends of the
# SRAM row leave too little room to centre them. Half a track more keeps the
# snapped pins inside the margin.
foreach group {0 1 2 3 4} {
  set names [dict get $groups $group]
  set x [expr {[lindex $fit_centres $group] - ([llength $names] - 1) * $south_pin_pitch / 2}]
  if {[info exists south_pin_margin] && $group == 0} {
    set x [expr {$south_pin_margin + 0.23}]
  } elseif {[info exists south_pin_margin] && $group == 4} {
    set x [expr {$die_width - $south_pin_margin - 0.23 - ([llength $names] - 1) * $south_pin_pitch}]
  }
  foreach name $names {
    set x [expr {round(($x - 0.23) / 0.46) * 0.46 + 0.23}]
    place_pin -pin_name $name -layer met2 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $south_pin_pitch}]
  }
}
set names [dict get $groups west]
set clock_index [lsearch $names clk]
set y [expr {($band_y0 + $band_y1) / 2 - $clock_index * $west_pin_pitch}]
foreach name $names {
  set y [expr {round(($y - 0.34) / 0.68) * 0.68 + 0.34}]
  place_pin -pin_name $name -layer met3 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $west_pin_pitch}]
}

# Keep each sector's input registers in the south strip above its fitter
# pins, and each partition's reset register beside its rst_n pin, where the
# settings ask for it
set block [ord::get_db_block]
if {[info exists input_region_height]} {
  for {set sector 0} {$sector < 4} {incr sector} {
    set xs {}
    foreach bterm [$block getBTerms] {
      if {[string match fit${sector}_* [$bterm getName]]} {
        lappend xs [expr {[lindex [$bterm getFirstPinLocation] 1] / double($dbu)}]
      }
    }
    set x0 [expr {max($core_x0, [tcl::mathfunc::min {*}$xs] - $input_region_margin)}]
    set x1 [expr {min($core_x1, [tcl::mathfunc::max {*}$xs] + $input_region_margin)}]
    set y1 [expr {$core_y0 + $input_region_height}]
    set region [odb::dbRegion_create $block input$sector]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $core_y0] [to_dbu $x1] [to_dbu $y1]
    set count 0
    foreach inst [$block getInsts] {
      if {[string match u_sector${sector}.u_input.* [$inst getName]]} {
        $region addInst $inst
        incr count
      }
    }
    puts [format "floorplan: %d cells of sector %d's input in x %.2f to %.2f, y %.2f to %.2f" \
      $count $sector $x0 $x1 $core_y0 $y1]
  }
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_register {inst} {
  expr {$inst ne "NULL" && [string match *df* [[$inst getMaster] getName]]}
}

if {[info exists reset_region_width]} {
  foreach name $chains {
    set pin [[$block findInst $name] findITerm rst_n]
    lassign [$pin getAvgXY] found pin_x pin_y
    # The register drives the pin through the gate that test mode holds high.
    set cells [list [net_driver [$pin getNet]]]
    if {![is_register [lindex $cells 0]]} {
      foreach iterm [[lindex $cells 0] getITerms] {
        if {[$iterm isInputSignal] && [is_register [net_driver [$iterm getNet]]]} {
          lappend cells [net_driver [$iterm getNet]]
        }
      }
    }
    set register [lindex $cells end]
    if {![is_register $register]} {
      error "floorplan: no register drives $name/rst_n"
    }
    set x [expr {$pin_x / double($dbu)}]
    set y [expr {$chain_y - $reset_region_height}]
    set region [odb::dbRegion_create $block reset_$name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [to_dbu [expr {$x - $reset_region_width / 2}]] [to_dbu $y] \
      [to_dbu [expr {$x + $reset_region_width / 2}]] [to_dbu $chain_y]
    foreach cell $cells {
      $region addInst $cell
    }
    puts [format "floorplan: %s beside %s/rst_n at x %.2f" [$register getName] $name $x]
  }
}

# taps
tapcell -distance $::tap_distance -tapcell_master $::tap_cell -halo_width_x $row_halo -halo_width_y $row_halo

save_stage floorplan 1
