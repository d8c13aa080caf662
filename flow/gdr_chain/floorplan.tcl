# gdr_chain floorplan

source flow/gdr_chain/setup.tcl

read_kit
read_verilog [stage_path synth v]
link_design $::block
set_corner_rc
read_constraints $sdc_func

# Size the core
# The cell area at placement is the synthesized area, plus what the scan swap adds
# (sdfxtp_1 is 6.3 um2 larger than dfxtp_1, exactly counted per flop below), plus
# 10% for the clock tree, port buffers, the scan_en tree and repair. Taps come on top
# of that (about 1.6% of the core). At 50% the core then has room to route on met1 to met4.
set synth_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set synth_area [expr {$synth_area + [master_area [$inst getMaster]]}]
}
set scan_area [scan_area_growth]
set margin_area [expr {$clock_repair_margin * $synth_area}]
set planned_area [expr {$synth_area + $scan_area + $margin_area}]
set core_area [expr {$planned_area / $utilization}]

# Solve (w - 2mx)(aspect w - 2my) = core area for the die width, then snap the die to
# the site width and the row height so that rows fill the core exactly.
set a $aspect
set b [expr {-2.0 * ($core_margin_y + $aspect * $core_margin_x)}]
set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set site_width 0.46
set row_height 2.72
set die_width [expr {round($die_width / (2 * $site_width)) * 2 * $site_width}]
set die_height [expr {round($aspect * $die_width / $row_height) * $row_height}]
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
set core_area [expr {($core_right - $core_margin_x) * ($core_top - $core_margin_y)}]

puts [format "synthesized cell area %.0f um2, scan %.0f um2, clock and repair %.0f um2" $synth_area $scan_area $margin_area]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, planned utilization %.1f%%" \
  $die_width $die_height [expr {$core_right - $core_margin_x}] [expr {$core_top - $core_margin_y}] \
  [expr {100.0 * $planned_area / $core_area}]]

initialize_floorplan -site $::site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
make_kit_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# Place the pins
# Buses go bit 0 first, so the input bus runs west to east from the west end, the output
# bus ends at the east end, and clk sits in the middle with reset and scan beside it.
proc port_bits {names} {
  set block [ord::get_db_block]
  set bits {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend bits $name
      continue
    }
    for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
    if {$bit == 0} {
      error "no port $name"
    }
  }
  return $bits
}

proc on_track {x} {
  expr {0.23 + round(($x - 0.23) / 0.46) * 0.46}
}

proc place_row {bits start} {
  set x $start
  foreach bit $bits {
    place_pin -pin_name $bit -layer $::pin_layer -location [list [on_track $x] 0] -force_to_die_boundary
    set x [expr {$x + $::pin_pitch}]
  }
}

set west [port_bits $pins_west]
set middle [concat [port_bits $pins_beside_clock_west] [port_bits $pins_clock] [port_bits $pins_beside_clock_east]]
set east [port_bits $pins_east]
set clock_index [lsearch -exact $middle [lindex $pins_clock 0]]

place_row $west $pin_edge_offset
place_row $middle [expr {$die_width / 2 - $clock_index * $pin_pitch}]
place_row $east [expr {$die_width - $pin_edge_offset - ([llength $east] - 1) * $pin_pitch}]

set placed [llength [concat $west $middle $east]]
set ports [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} {
  error "placed $placed of $ports pins"
}

# Insert taps
tapcell -distance $::tap_distance -tapcell_master $::tap_cell

# Guide the chain into a U
# Stage 0 takes the input word at the west end of the south edge, and the last stage feeds
# the output register at the east end. Folding the chain keeps both ends beside their pins,
# every stage-to-stage link and the kept-valid link back one stage short, and the registered
# stall and threshold fanning out from the south middle. The placer keeps a region's cells
# inside its box and all other cells outside every box, whatever the region's type, so the
# boxes leave a spine in the middle and a strip along the south edge for the boundary
# registers, port buffers and the clock, stall and scan_en trees.
set block [ord::get_db_block]
set stages {}
foreach inst [$block getInsts] {
  if {[regexp $stage_pattern [$inst getName] -> stage]} {
    dict lappend stages $stage $inst
  }
}
set depth [dict size $stages]
if {$depth == 0} {
  error "no stage instances match $stage_pattern"
}
set half [expr {($depth + 1) / 2}]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set center [expr {([$core xMin] + [$core xMax]) / 2}]
set spine [expr {int($fold_spine_width * $units / 2)}]
set floor [expr {[$core yMin] + int($fold_south_strip * $units)}]
set band [expr {([$core yMax] - $floor) / double($half)}]

dict for {stage insts} $stages {
  if {$stage < $half} {
    set left [$core xMin]
    set right [expr {$center - $spine}]
    set slot $stage
  } else {
    set left [expr {$center + $spine}]
    set right [$core xMax]
    set slot [expr {$depth - 1 - $stage}]
  }
  set bottom [expr {int($floor + $slot * $band)}]
  set top [expr {int($floor + ($slot + 1) * $band)}]
  set region [odb::dbRegion_create $block "stage_$stage"]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region "stage_$stage"]
  foreach inst $insts {
    $group addInst $inst
  }
}
puts "guided $depth stages into a U, $half a side"

# Record the plan
set out [open [report_path floorplan.txt] w]
puts $out [format "synth_area %.1f\nscan_area %.1f\nmargin_area %.1f\nplanned_area %.1f" \
  $synth_area $scan_area $margin_area $planned_area]
puts $out [format "die_width %.2f\ndie_height %.2f\ncore_area %.1f\nplanned_utilization %.4f\ndepth %d" \
  $die_width $die_height $core_area [expr {$planned_area / $core_area}] $depth]
close $out

save_stage floorplan 1
