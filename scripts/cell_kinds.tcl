# Cells of a level, with the clock network traced

set level $::env(CELLS_LEVEL)
set database $::env(CELLS_DB)
set out_dir $::env(CELLS_OUT)
file mkdir $out_dir
puts "cell_kinds: $level from $database"

set ::block checks
source flow/lib/setup.tcl
read_db $database
set out [open [file join $out_dir source.txt] w]
puts $out $database
close $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Apply an edit to the database, for the bad-input test
if {[info exists ::env(CELLS_EDIT)]} {
  source $::env(CELLS_EDIT)
  puts "cell_kinds: applied $::env(CELLS_EDIT)"
}

# A buffer whose one load is another clock cell no farther than this only adds delay.
set padding_reach_um 40.0

proc cell_function {master} {
  if {[$master getType] eq "BLOCK"} {
    return [expr {[$master getName] eq $::sram_name ? "macro" : "partition"}]
  }
  if {![regexp {^sky130_fd_sc_hd__(.*)_\d+$} [$master getName] -> stem]} {
    return other
  }
  switch -regexp -- $stem {
    {^(sdlclkp|dlclkp)$} { return gate }
    {^(clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)$} { return delay }
    {^(buf|clkbuf|bufbuf)$} { return buffer }
    {^(inv|clkinv|clkinvlp|bufinv)$} { return inverter }
    {^s?e?df} { return flop }
    {^dl[xr]} { return latch }
    {^conb$} { return tie }
    default { return logic }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Routed length of a net on each layer, in database units
proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_JUNCTION} {
      set previous [list [[$decoder getLayer] getName] {*}[$wire getCoord [$decoder getJunctionValue]]]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set layer [[$decoder getLayer] getName]
      lassign [$decoder getPoint] x y
      if {[llength $previous] && [lindex $previous 0] eq $layer} {
        dict incr lengths $layer [expr {abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
      }
      set previous [list $layer $x $y]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      if {[llength $previous]} {
        lset previous 0 [[$decoder getLayer] getName]
      }
    }
  }
  return $lengths
}

# Trace the clock network from the clk port
# Buffers, inverters and delay cells pass the clock on from A, clock gates from CLK.
# Every other pin on a clock net is a sink: a register, a macro or partition pin, a port.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "cell_kinds: $level has no clk port"
}
set function [dict create]
foreach inst [$block getInsts] {
  dict set function $inst [cell_function [$inst getMaster]]
}
set order {}
set parent [dict create]
set children [dict create]
set sink_kinds [dict create]
set clock_nets [list [list [$clock_port getNet] clk]]
set queue [list [list [$clock_port getNet] {}]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net driver
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [dict get $function $inst]
    set pin [[$iterm getMTerm] getName]
    if {($kind in {buffer inverter delay} && $pin eq "A") || ($kind eq "gate" && $pin eq "CLK")} {
      if {[dict exists $parent $inst]} {
        error "cell_kinds: $level: [$inst getName] is reached twice"
      }
      lappend order $inst
      dict set parent $inst $driver
      dict set children $inst {}
      dict set sink_kinds $inst {}
      if {$driver ne {}} {
        dict lappend children $driver $inst
      }
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend queue [list $output $inst]
        lappend clock_nets [list $output [$inst getName]]
      }
      continue
    }
    if {$driver eq {}} continue
    switch -- $kind {
      partition { set sink partition }
      macro - flop - latch { set sink register }
      default { set sink other }
    }
    dict lappend sink_kinds $driver $sink
  }
  if {$driver ne {}} {
    foreach bterm [$net getBTerms] {
      dict lappend sink_kinds $driver port
    }
  }
}
puts "cell_kinds: [llength $order] cells on the clock network"

# Summarize each cell's subtree, from the leaves up
# First kinds are the sinks reached through buffers alone, a gate counting as one.
set first_kinds [dict create]
set holds_partition [dict create]
set gate_below [dict create]
foreach inst [lreverse $order] {
  set kinds [lsort -unique [dict get $sink_kinds $inst]]
  set partition [expr {"partition" in $kinds}]
  set gated 0
  foreach child [dict get $children $inst] {
    if {[dict get $function $child] eq "gate"} {
      lappend kinds gate
      set gated 1
    } else {
      lappend kinds {*}[dict get $first_kinds $child]
    }
    set partition [expr {$partition || [dict get $holds_partition $child]}]
    set gated [expr {$gated || [dict get $gate_below $child]}]
  }
  dict set first_kinds $inst [lsort -unique $kinds]
  dict set holds_partition $inst $partition
  dict set gate_below $inst $gated
}

proc load_count {inst} {
  expr {[llength [dict get $::children $inst]] + [llength [dict get $::sink_kinds $inst]]}
}

# Find the taps where the level holds partitions
# A leaf root is the first cell that fans out (or a gate) behind a single-load buffer, with
# no partition behind it and one kind of first sink. That buffer is the tap, as is a cell
# that drives a partition pin.
set has_partitions [dict size [dict filter $holds_partition value 1]]
set leaf_root [dict create]
set tap [dict create]
set in_leaf [dict create]
set gate_above [dict create]
foreach inst $order {
  set driver [dict get $parent $inst]
  set below [expr {$driver ne {} && ([dict get $in_leaf $driver] || [dict exists $tap $driver])}]
  if {$driver eq {}} {
    dict set gate_above $inst {}
  } elseif {[dict get $function $driver] eq "gate"} {
    dict set gate_above $inst $driver
  } else {
    dict set gate_above $inst [dict get $gate_above $driver]
  }
  if {$has_partitions && !$below && $driver ne {} && [dict get $parent $driver] ne {}
      && [dict get $function $driver] in {buffer inverter delay} && [load_count $driver] == 1
      && ([dict get $function $inst] eq "gate" || [load_count $inst] > 1 || [llength [dict get $sink_kinds $inst]])
      && ![dict get $holds_partition $inst]
      && ([dict get $function $inst] eq "gate" || [llength [dict get $first_kinds $inst]] == 1)} {
    dict set leaf_root $inst 1
    dict set tap $driver 1
    set below 1
  }
  if {$has_partitions && "partition" in [dict get $sink_kinds $inst]} {
    dict set tap $inst 1
  }
  dict set in_leaf $inst $below
}

# Give each clock cell its role
set role [dict create]
foreach inst $order {
  set kind [dict get $function $inst]
  set driver [dict get $parent $inst]
  set outer [dict get $gate_above $inst]
  if {$driver eq {}} {
    set name root
  } elseif {$kind eq "gate"} {
    set name [expr {$outer ne {} || [dict get $gate_below $inst] ? "branch" : "gate"}]
  } elseif {$kind eq "delay"} {
    set name padding
  } elseif {[dict exists $tap $inst]} {
    set name tap
  } elseif {[load_count $inst] == 1 && [llength [dict get $children $inst]] == 1} {
    lassign [centre $inst] x0 y0
    lassign [centre [lindex [dict get $children $inst] 0]] x1 y1
    set name [expr {abs($x1 - $x0) + abs($y1 - $y0) <= $padding_reach_um ? "padding" : ""}]
  } else {
    set name ""
  }
  if {$name eq ""} {
    if {$has_partitions && ![dict get $in_leaf $inst] && ![dict exists $leaf_root $inst]} {
      set name trunk
    } elseif {$outer ne {} && [dict get $gate_below $outer]} {
      set name branch
    } else {
      set name tree
    }
  }
  dict set role $inst $name
}
set counts [dict create]
dict for {inst name} $role {
  dict incr counts $name
}
puts "cell_kinds: clock roles $counts"

# Mark the cells on scan paths, back from each scan input through buffers and latches
set scan_path [dict create]
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL"} continue
  set net [$scan_in getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set kind [dict get $function $cell]
    if {$kind ni {buffer inverter delay latch} || [dict exists $scan_path $cell]} break
    dict set scan_path $cell 1
    set input [$cell findITerm [expr {$kind eq "latch" ? "D" : "A"}]]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
}

# Write every instance
set out [open [file join $out_dir instances.tsv] w]
puts $out [join {instance master class function area_um2 x_um y_um status clock_role output_net loads scan_path
  port open_inputs} "\t"]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  lassign [centre $inst] x y
  set port 0
  set open_inputs 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {[$mterm getIoType] eq "INPUT"} {
        incr open_inputs
      }
    } elseif {[llength [$net getBTerms]]} {
      set port 1
    }
  }
  if {[dict exists $role $inst]} {
    set output [output_net $inst]
    set clock [list [dict get $role $inst] [expr {$output eq "NULL" ? "-" : [$output getName]}] [load_count $inst]]
  } else {
    set clock {- - -}
  }
  puts $out [join [list [$inst getName] [$master getName] [$master getType] [dict get $function $inst] \
    [format %.4f $area] [format %.3f $x] [format %.3f $y] [$inst getPlacementStatus] {*}$clock \
    [dict exists $scan_path $inst] $port $open_inputs] "\t"]
}
close $out

# Write the driver and loads of every signal net
# A port drives its net when it is an input, and loads it otherwise.
set out [open [file join $out_dir nets.tsv] w]
puts $out [join {net driver loads} "\t"]
set net_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend drivers $pin
    } elseif {[$iterm isInputSignal]} {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers "port:[$bterm getName]"
    } else {
      lappend loads "port:[$bterm getName]"
    }
  }
  if {[llength $drivers] > 1} {
    error "cell_kinds: $level: [$net getName] has [llength $drivers] drivers"
  }
  set driver [expr {[llength $drivers] ? [lindex $drivers 0] : "-"}]
  puts $out [join [list [$net getName] $driver [expr {[llength $loads] ? [join $loads " "] : "-"}]] "\t"]
  incr net_count
}
close $out
puts "cell_kinds: $net_count signal nets"

# Write the routed wire of every clock net by layer
# The decoded segments must add up to the length that the database gives.
set out [open [file join $out_dir clock_wires.tsv] w]
puts $out [join {net driver layer length_um} "\t"]
foreach entry $clock_nets {
  lassign $entry net driver
  set lengths [layer_lengths $net]
  set total [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
  set decoded [tcl::mathop::+ 0 {*}[dict values $lengths]]
  if {abs($decoded - $total) > max($dbu, 0.01 * $total)} {
    error "cell_kinds: $level: [$net getName] decodes to $decoded of $total database units"
  }
  if {![dict size $lengths]} {
    puts $out [join [list [$net getName] $driver - 0.000] "\t"]
  }
  dict for {layer length} $lengths {
    puts $out [join [list [$net getName] $driver $layer [format %.3f [expr {$length / double($dbu)}]]] "\t"]
  }
}
close $out
puts "cell_kinds: wrote $out_dir"
