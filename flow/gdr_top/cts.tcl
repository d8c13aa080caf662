# gdr_top clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clock.tcl]
source [file join $flow_dir .. lib clock.tcl]

set ::corners [list $slow_corner $fast_corner]
open_top_stage place
read_constraints $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set chain_slow_lib [dict get $chain_libs $slow_corner]

# Find the band between the south SRAM row and the partitions
set band_y1 $core_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gdr_chain"} {
    set band_y1 [expr {min($band_y1, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set band_y0 $core_y0
foreach inst [$block getInsts] {
  set top [expr {[[$inst getBBox] yMax] / double($dbu)}]
  if {[[$inst getMaster] getName] eq $sram_master && $top < $band_y1} {
    set band_y0 [expr {max($band_y0, $top)}]
  }
}
set trunk_y [expr {($band_y0 + $band_y1) / 2}]
puts [format "cts: band from y %.2f to %.2f, trunk at y %.2f" $band_y0 $band_y1 $trunk_y]

# Snap a point to a row and its site grid, and take that row's orientation.
proc row_place {x y width} {
  global block dbu
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x * $dbu || [$box xMax] < $x * $dbu} continue
    set distance [expr {abs([$box yMin] - $y * $dbu)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no row at ($x, $y)"
  }
  set site [[$best getSite] getWidth]
  set origin [[$best getBBox] xMin]
  set left [expr {$origin + round(($x * $dbu - $width / 2 - $origin) / double($site)) * $site}]
  list $left [[$best getBBox] yMin] [$best getOrient]
}

set clock_cells {}

# Place a clock buffer from an input net to an output net.
proc place_clock_buffer {name master x y input output} {
  global block db clock_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lassign [row_place $x $y [[$inst getMaster] getWidth]] left bottom orientation
  $inst setOrient $orientation
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  lappend clock_cells $inst
  return $inst
}

# Sort the clock pin's loads into leaves by x, then by kind
set leaf_width [expr {($core_x1 - $core_x0) / $clock_leaves}]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set taps {}
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set leaf [expr {min($clock_leaves - 1, max(0, int(($x / double($dbu) - $core_x0) / $leaf_width)))}]
  if {[is_partition_pin $iterm]} {
    set kind chain
  } elseif {[info exists clock_sram_taps] && [is_sram_pin $iterm]} {
    set kind sram
  } elseif {[string match $clock_gate_cells [[[$iterm getInst] getMaster] getName]]} {
    set kind gate
    foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
      if {![$load isOutputSignal] && [string match $clock_gate_cells [[[$load getInst] getMaster] getName]]} {
        set kind nested
      }
    }
  } else {
    set kind register
  }
  dict lappend taps [list $leaf $kind] $iterm
  $iterm disconnect
}

# Build the trunk: a root buffer at the pin drives one net east along the band's
# middle line, and a few drivers on it each drive their own stretch of the band,
# where the taps hang from them
# Two buffers stand between the pin and every tap, in place of a run of repeaters and a
# split at short spans, each of which cost about 0.6 ns at ss.
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set root_net [odb::dbNet_create $block clock_trunk_root_out]
$root_net setSigType CLOCK
place_clock_buffer clock_trunk_root $clock_trunk_buffer [expr {$core_x0 + 5}] $trunk_y $clock_net $root_net

set stretch [expr {($core_x1 - $core_x0) / $clock_trunk_drivers}]
set drivers {}
# Each driver sits at the middle of its stretch, or where the settings put it
set driver_at [expr {[info exists clock_trunk_driver_at] ? $clock_trunk_driver_at : 0.5}]
for {set index 0} {$index < $clock_trunk_drivers} {incr index} {
  set x [expr {$core_x0 + ($index + $driver_at) * $stretch}]
  set net [odb::dbNet_create $block clock_trunk_${index}_out]
  $net setSigType CLOCK
  place_clock_buffer clock_trunk_$index $clock_trunk_buffer $x $trunk_y $root_net $net
  lappend drivers [list $x $net]
}

# The trunk driver whose stretch holds a point
proc trunk_driver {x} {
  global drivers core_x0 stretch
  lindex $drivers [expr {min([llength $drivers] - 1, max(0, int(($x - $core_x0) / $stretch)))}] 1
}

# Tap each leaf: one buffer for its registers and SRAM pins, one for its clock
# gates, and one for a gate that feeds other gates (the register clock). Each
# partition's tap sits at its pin.
set tap_nets {}
for {set leaf 0} {$leaf < $clock_leaves} {incr leaf} {
  set x [expr {$core_x0 + ($leaf + 0.5) * $leaf_width}]
  set row 1
  foreach kind {register gate nested} {
    if {![dict exists $taps [list $leaf $kind]]} continue
    set pins [dict get $taps [list $leaf $kind]]
    set parent [trunk_driver $x]
    set tap [odb::dbNet_create $block clock_tap_${kind}_${leaf}_out]
    $tap setSigType CLOCK
    set buffer [place_clock_buffer clock_tap_${kind}_$leaf $clock_tap_buffer $x [expr {$trunk_y + $row * 2.72}] $parent $tap]
    foreach iterm $pins {
      $iterm connect $tap
    }
    dict set tap_nets $tap [list $kind $leaf $buffer]
    puts "cts: leaf $leaf, [llength $pins] $kind pins"
    incr row
  }
  # Where the settings ask for it, each SRAM clock pin has a tap of its own just
  # outside the SRAM's edge at the pin, off the trunk driver of its stretch.
  if {[dict exists $taps [list $leaf sram]]} {
    foreach iterm [dict get $taps [list $leaf sram]] {
      set inst [$iterm getInst]
      set name [plain_name [$inst getName]]_[[$iterm getMTerm] getName]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set pin_x [expr {$pin_x / double($dbu)}]
      set pin_y [expr {$pin_y / double($dbu)}]
      set box [$inst getBBox]
      set sides [dict create \
        west [expr {$pin_x - [$box xMin] / double($dbu)}] east [expr {[$box xMax] / double($dbu) - $pin_x}] \
        south [expr {$pin_y - [$box yMin] / double($dbu)}] north [expr {[$box yMax] / double($dbu) - $pin_y}]]
      set side [lindex [lsort -real -stride 2 -index 1 $sides] 0]
      set offset $clock_sram_tap_offset
      set x [expr {$pin_x + ($side eq "west" ? -$offset : $side eq "east" ? $offset : 0)}]
      set y [expr {$pin_y + ($side eq "south" ? -$offset : $side eq "north" ? $offset : 0)}]
      set parent [trunk_driver $x]

      # Repeat the feed up or down the corridor where the pin lies far from the trunk
      set feeds [expr {max(0, int(ceil(abs($y - $trunk_y) / $clock_sram_tap_reach)) - 1)}]
      for {set feed 1} {$feed <= $feeds} {incr feed} {
        set feed_y [expr {$trunk_y + ($y - $trunk_y) * $feed / ($feeds + 1.0)}]
        set net [odb::dbNet_create $block clock_tap_${name}_feed${feed}_out]
        $net setSigType CLOCK
        place_clock_buffer clock_tap_${name}_feed$feed $clock_trunk_buffer $x $feed_y $parent $net
        set parent $net
      }
      set tap [odb::dbNet_create $block clock_tap_${name}_out]
      $tap setSigType CLOCK
      set buffer [place_clock_buffer clock_tap_$name $clock_sram_tap_buffer $x $y $parent $tap]
      $iterm connect $tap
      dict set tap_nets $tap [list sram $leaf $buffer]
      puts [format "cts: %s/%s tapped on its %s edge, %d repeaters from the trunk" [$inst getName] \
        [[$iterm getMTerm] getName] $side $feeds]
    }
  }
  if {![dict exists $taps [list $leaf chain]]} continue
  foreach iterm [dict get $taps [list $leaf chain]] {
    set name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set parent [trunk_driver $pin_x]
    set tap [odb::dbNet_create $block clock_tap_${name}_out]
    $tap setSigType CLOCK
    set buffer [place_clock_buffer clock_tap_$name $clock_tap_buffer $pin_x [expr {$band_y1 - 4 * 2.72}] $parent $tap]
    $iterm connect $tap
    dict set tap_nets $tap [list chain $leaf $buffer]
    puts "cts: $name from the trunk driver [$parent getName]"
  }
}

# Give every gate that clocks registers alone leaves of its own
# The builder's trees behind a gate took three or four levels at ss, and a gate at its
# strongest size beside leaves of 32 registers takes two.
foreach inst [$block getInsts] {
  if {![string match $clock_gate_cells [[$inst getMaster] getName]]} continue
  set plain 1
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [is_clock_path_cell [[$iterm getInst] getMaster]]} {
      set plain 0
    }
  }
  if {$plain} {
    set span $clock_leaf_span
    if {[info exists spare_leaf_span] && [string match spare_clock_* [$inst getName]]} {
      set span $spare_leaf_span
    }
    gate_leaves $inst $clock_leaf_size $span $clock_gate_cell $clock_leaf_buffer
  }
}

# Legalize the trunk and taps, and keep them where they are
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}

# Build the trees below the register taps
# The builder leaves nets behind gates alone unless they are listed, which keeps the
# gates' own leaves above.
# Where the settings ask for it, the gate taps get trees down to their gates too.
set tree_kinds [expr {[info exists clock_gate_tap_trees] ? {register gate nested} : {register}}]
set tree_nets {}
dict for {tap info} $tap_nets {
  if {[lindex $info 0] in $tree_kinds} {
    lappend tree_nets [$tap getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -apply_ndr none
report_cts -out_file [report_path cts.rpt]

set gates {}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Hang the registers of a gated clock that also feeds other gates (the register
# clock) on a branch of their own, so that delay cells can line them up with
# the gated branches and the forwarded clock's port buffer beside them.
set nested {}
set forwarded {}
foreach inst $gates {
  set net [[$inst findITerm GCLK] getNet]
  set inner_gates {}
  set registers {}
  set port_buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[string match $clock_gate_cells [$master getName]]} {
      lappend inner_gates $load
    } elseif {![is_clock_path_cell $master]} {
      lappend registers [sta_pin $iterm]
    } elseif {[llength [[[$load findITerm X] getNet] getBTerms]]} {
      lappend port_buffers $load
    }
  }
  if {![llength $inner_gates] || ![llength $registers]} continue
  lappend forwarded {*}$port_buffers
  set branch [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_tap_buffer -load_pins $registers \
    -buffer_name [plain_name [$inst getName]]_registers -net_name [plain_name [$net getName]]_registers]]
  lappend clock_cells $branch
  $inst swapMaster [$db findMaster $clock_gate_cell]
  dict set nested $inst [concat $inner_gates $branch $port_buffers]
  puts "cts: [llength $registers] registers behind [$inst getName] on a branch beside [llength $inner_gates] gates"
}

detailed_placement

# Time the ports from the built tree, in a mode of its own beside which the
# test modes are added for repair
set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc
note_port_reference func
open_spare_gates
estimate_parasitics -placement

# Estimate the wires from a trial global route. Placement estimates put the
# routed clock up to 0.3 ns away from where they were balanced.
proc routed_estimate {} {
  global layer_adjustments min_routing_layer max_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# The buffers behind a clock gate, where the gate drives buffers alone, else none
proc gate_buffers {inst} {
  global clock_gate_cells
  if {![string match $clock_gate_cells [[$inst getMaster] getName]]} {
    return {}
  }
  set buffers {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![regexp {__clkbuf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      return {}
    }
    lappend buffers [$iterm getInst]
  }
  return $buffers
}

# Delay the cells until each one's mean arrival is within the tolerance of the
# latest at the start. Each round adds whole delay cells, or short buffers for
# the rest, and learns each cell's delay from what the last round moved, never
# below its first estimate. Padding many ends of one tap at once lightens the
# tap's net and makes every end on it earlier, so a cell's delay reads short,
# and one run of the tree stage overshot the target by 0.6 ns on it.
proc balance {label cells {target ""}} {
  global clock_delay_cell clock_trim_cell clock_balance_tolerance clock_balance_rounds
  set first_step [dict create $clock_delay_cell 0.9 $clock_trim_cell 0.25]
  set step $first_step
  set padded {}
  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    routed_estimate
    set arrivals [dict create]
    foreach inst $cells {
      dict set arrivals $inst [cell_arrival $inst]
    }
    set moved {}
    dict for {inst record} $padded {
      lassign $record cell count before
      dict lappend moved $cell [expr {([dict get $arrivals $inst] - $before) / $count}]
    }
    dict for {cell delays} $moved {
      dict set step $cell [expr {max([mean $delays], [dict get $first_step $cell])}]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    set padded {}
    dict for {inst arrival} $arrivals {
      set short [expr {$target - $arrival}]
      if {$short <= $clock_balance_tolerance} continue
      set cell $clock_delay_cell
      set count [expr {int(floor(($short + $clock_balance_tolerance) / [dict get $step $cell]))}]
      if {$count == 0} {
        set cell $clock_trim_cell
        set count [expr {int(floor(($short + $clock_balance_tolerance) / [dict get $step $cell]))}]
      }
      if {$count == 0} continue
      set behind [gate_buffers $inst]
      if {[info exists ::gate_pads_behind] && [llength $behind]} {
        foreach buffer $behind {
          pad_cell $buffer $cell $count
        }
      } else {
        pad_cell $inst $cell $count
      }
      dict set padded $inst [list $cell $count $arrival]
    }
    set arrival_list [dict values $arrivals]
    set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0]
    puts [format "cts: %s round %d, target %.3f ns, from %.3f to %.3f ns, %d cells delayed, steps %s, latest %s" \
      $label $round $target [tcl::mathfunc::min {*}$arrival_list] [tcl::mathfunc::max {*}$arrival_list] \
      [dict size $padded] [join [lmap {cell delay} $step { format "%.3f" $delay }] /] [$latest getName]]
    if {![dict size $padded]} break
    detailed_placement
  }
}

# Even out the branches behind gates that feed gates, then the gated branches of each leaf
dict for {inst cells} $nested {
  balance "branches of [$inst getName]," $cells
}

# A spare gate's branch, whose leaves span further, follows the leaf's other
# gates and never sets their target: it set them 0.3 ns late, and the fitter
# ports' input registers then missed hold by 0.28 ns (runs sp-3 and sp-6).
dict for {tap info} $tap_nets {
  if {[lindex $info 0] ni {gate nested}} continue
  set gates [lmap iterm [clock_sinks $tap 0] { $iterm getInst }]
  set spare_gates [lsearch -all -inline -glob [lmap inst $gates { $inst getName }] spare_clock_*]
  if {![llength $spare_gates]} {
    balance "gates of leaf [lindex $info 1]," $gates
    continue
  }
  set others [lmap inst $gates { expr {[string match spare_clock_* [$inst getName]] ? [continue] : $inst} }]
  set spares [lmap name $spare_gates { $block findInst $name }]
  if {[llength $others]} {
    balance "gates of leaf [lindex $info 1]," $others
    routed_estimate
    balance "spare gates of leaf [lindex $info 1]," $spares [tcl::mathfunc::max {*}[lmap inst $others { cell_arrival $inst }]]
  } else {
    balance "spare gates of leaf [lindex $info 1]," $spares
  }
}

# Bring every tap to one arrival. The partition taps count their own tree, so they
# arrive that much earlier at the pin.
balance taps [lmap {tap info} $tap_nets { lindex $info 2 }]

# Bring the early ends of the trees up to the taps' arrival
routed_estimate
set taps_arrival [tcl::mathfunc::max {*}[lmap {tap info} $tap_nets { cell_arrival [lindex $info 2] }]]

# Where the settings ask for it, the ends go to the partitions' arrival, as in
# the trim after routing, rather than to the latest tap
if {[info exists clock_trim_to_partitions]} {
  set partition_taps [lmap {tap info} $tap_nets { expr {[lindex $info 0] eq "chain" ? [lindex $info 2] : [continue]} }]
  if {[llength $partition_taps] != 4} {
    error "cts: found [llength $partition_taps] partition taps, not 4"
  }
  set taps_arrival [mean [lmap inst $partition_taps { cell_arrival $inst }]]
  puts [format "cts: tree ends brought to the partitions' arrival, %.3f ns" $taps_arrival]
}
balance "tree ends" [tree_ends] $taps_arrival

shut_spare_gates

# Keep the whole tree as balanced
# Timing repair otherwise resizes and moves tree buffers, which undoes the balance.
set tree_cells [clock_tree_cells]
foreach inst $tree_cells {
  if {![string match $clock_gate_cells [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set_dont_touch [lmap inst $tree_cells { $inst getName }]
puts "cts: [llength $tree_cells] cells of the tree kept as they are"

detailed_placement

# Repair setup at the slow corner and hold at the fast one, in every mode
# Capture is loaded after the forwarded clock's padding below. With it loaded
# there, the padding took one buffer more, which cost shift 0.3 ns of setup at
# its port (run rc-3).
# Where the settings ask for it, capture is read before shift. The SDC's
# reference register is chosen among the registers that any loaded scene
# clocks, and with shift loaded first the capture budgets once counted from a
# spare flop, which capture does not clock (release 1.7's tree stage).
set test_modes [expr {[info exists test_modes_capture_first] ? {capture shift} : {shift}}]
add_test_modes {} $test_modes
estimate_parasitics -placement

# Delay the forwarded clock until its port meets hold in shift with the margin
# In shift the port is timed as data against the mean register arrival, which
# hold repair cannot mend on a clock net. The AXI outputs' hold against it in
# functional mode is left to the repair below.
# The port's hold slack in shift, in shift's own scenes where capture is loaded
proc shift_hold_slack {port} {
  global test_modes
  if {"capture" ni $test_modes} {
    return [get_property $port slack_min]
  }
  set ends [find_timing_paths -to $port -path_delay min -scenes [mode_scenes shift]]
  expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e9}
}

set_mode shift
foreach inst $forwarded {
  set port [get_ports -of_objects [sta::db_to_sta_net [[$inst findITerm X] getNet]]]
  unset_dont_touch [$inst getName]
  for {set count 0} {$count < 10 && [shift_hold_slack $port] < $hold_margin} {incr count} {
    pad_cell $inst $clock_trim_cell 1
    estimate_parasitics -placement
  }
  set_dont_touch [$inst getName]
  puts [format "cts: %d buffers in front of %s, shift hold %.3f ns at the port" $count [$inst getName] \
    [shift_hold_slack $port]]
}
set_mode func
if {"capture" ni $test_modes} {
  add_test_modes {} capture
}
set_dont_touch [lmap inst $clock_cells { $inst getName }]
detailed_placement
repair_limits

# Where the settings ask for it, repair on the trial global route that the
# balance above read, rather than on placement estimates
if {[info exists repair_on_global_route]} {
  routed_estimate
} else {
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin $setup_margin

# Where the settings ask for it, leave hold on the register reset's output
# mask to the ECO round. These outputs are timed against the forwarded clock at
# its port, and the trim after routing delays the registers that launch them,
# never the port, so this stage sees misses that sign-off does not. The delay
# cells that it put there also sit on s_axi_aresetn's bound, which starts from
# the forwarded clock's arrival at its port, 2.3 ns later once the tree is
# finished than here, so only the routed top showed the setup that they cost.
# The exception lives in this session only, and sign-off times hold on every
# one of these outputs.
set mask_ports {}
if {[info exists mask_outputs_hold_at_eco]} {
  set mask_ports [reset_mask_ports]
  set_false_path -hold -to $mask_ports
  puts "cts: hold on [join [lmap port $mask_ports { get_full_name $port }]] left to the ECO round"
}
# Where the settings ask for it, fail on a port budget that counts from no
# clocked register, and write the hold slack that repair is about to see
if {[info exists check_port_references]} {
  check_port_references
}
if {[info exists hold_view_report] || [info exists ::env(HOLD_VIEW)]} {
  write_hold_view [expr {[info exists ::env(HOLD_VIEW)] ? $::env(HOLD_VIEW) : [report_path cts_hold_view.tsv]}]
}
repair_timing -hold -hold_margin $hold_margin
if {[llength $mask_ports]} {
  unset_path_exceptions -hold -to $mask_ports
}
detailed_placement

# Repair the limits again on the legal places, since setup repair leaves some
# of its new buffers driving long wires
repair_limits
detailed_placement
global_connect
estimate_parasitics -placement

# Report
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 3 > [report_path cts_setup.rpt]
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 3 > [report_path cts_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path cts_electrical.rpt]

save_stage cts
