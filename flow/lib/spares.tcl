# Spare cell clusters

# Each level's settings give these before the placement stage sources this file:
#   spare_mix           kind, master and count of one cluster's cells
#   spare_cover_radius  every register lies within this distance of a cluster, in um
#   spare_row_width     width of a cluster's rows, in um
#   spare_unit_pattern  regular expression whose match in a register's name is its unit
#   spare_unit_min      registers that a unit needs for a cluster of its own
#   spare_control       units that take control changes, and their extra clusters
#   spare_region_min    least area of a region that a cluster may join, in um2

proc spare_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spare_dbu {value} {
  expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  regexp {__(s?df\w+|s?edf\w+|dlx\w+|dlr\w+)_\d+$} [$master getName]
}

# Registers of the level that are not spares
proc level_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && ![is_spare $inst]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc point_distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# The register nearest a point, so that a cluster lands on placed logic and not on a macro
proc nearest_register {point registers} {
  set best ""
  foreach inst $registers {
    set far [point_distance $point [inst_centre $inst]]
    if {$best eq "" || $far < $best_far} {
      set best $inst
      set best_far $far
    }
  }
  return $best
}

proc centroid {insts} {
  set xs 0.0
  set ys 0.0
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]
}

# Area of an instance's region in um2, or a large figure where it has none
proc region_area {inst} {
  set region [$inst getRegion]
  if {$region eq "NULL" && [$inst getGroup] ne "NULL"} {
    set region [[$inst getGroup] getRegion]
  }
  if {$region eq "NULL"} {
    return 1e12
  }
  set area 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + [spare_um [$box getDX]] * [spare_um [$box getDY]]}]
  }
  return $area
}

# Anchors for the clusters: one register per unit, extra ones beside the control
# units, then the farthest register from every cluster so far until each register
# lies within the radius.
proc spare_anchors {registers} {
  global spare_unit_pattern spare_unit_min spare_control spare_cover_radius
  set anchors {}

  # Seed one cluster at each unit's centre
  set units [dict create]
  foreach inst $registers {
    if {$spare_unit_pattern ne "" && [regexp $spare_unit_pattern [$inst getName] unit]} {
      dict lappend units $unit $inst
    }
  }
  dict for {unit members} $units {
    if {[llength $members] < $spare_unit_min} continue
    lappend anchors [nearest_register [centroid $members] $members]
  }

  # Seed the control units' extra clusters around their joint centre
  lassign $spare_control patterns extra spacing
  set control {}
  foreach inst $registers {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend control $inst
        break
      }
    }
  }
  if {$extra > 0} {
    if {![llength $control]} {
      error "spares: no register matches the control units $patterns"
    }
    lassign [centroid $control] cx cy
    for {set i 0} {$i < $extra} {incr i} {
      set angle [expr {2 * acos(-1) * $i / $extra}]
      set point [list [expr {$cx + $spacing * cos($angle)}] [expr {$cy + $spacing * sin($angle)}]]
      lappend anchors [nearest_register $point $control]
    }
  }

  # Seed clusters among the registers of the read path, where the settings name
  # them, spread over them from south to north
  if {[info exists ::spare_read_anchors]} {
    lassign $::spare_read_anchors pattern count
    set read {}
    foreach inst $registers {
      if {[string match $pattern [$inst getName]]} {
        lappend read [list [lindex [inst_centre $inst] 1] $inst]
      }
    }
    if {![llength $read]} {
      error "spares: no register matches the read path's $pattern"
    }
    set read [lsort -real -index 0 $read]
    for {set i 0} {$i < $count} {incr i} {
      lappend anchors [lindex $read [expr {int(($i + 0.5) * [llength $read] / $count)}] 1]
    }
  }

  # Cover the rest
  set points [lmap inst $anchors { inst_centre $inst }]
  set places [lmap inst $registers { inst_centre $inst }]
  set nearest [lmap place $places { expr {1e9} }]
  set done 0
  while {1} {
    set index 0
    set far_index -1
    set far 0.0
    foreach place $places distance $nearest {
      foreach point [lrange $points $done end] {
        set distance [expr {min($distance, [point_distance $place $point])}]
      }
      lset nearest $index $distance
      if {$distance > $far} {
        set far $distance
        set far_index $index
      }
      incr index
    }
    set done [llength $points]
    if {$far <= $spare_cover_radius} break

    # Centre the new cluster on the uncovered registers near the farthest one
    set origin [lindex $places $far_index]
    set group {}
    foreach inst $registers place $places distance $nearest {
      if {$distance > $spare_cover_radius && [point_distance $place $origin] <= $spare_cover_radius} {
        lappend group $inst
      }
    }
    set anchor [nearest_register [centroid $group] $registers]
    lappend anchors $anchor
    lappend points [inst_centre $anchor]
  }
  return $anchors
}

# Connect an instance's pin to a net, by pin name
proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spares: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Make one cluster at an anchor register: its cells in rows beside the anchor, in
# the anchor's region, inputs tied, flops on scan_en.
proc add_spare_cluster {index anchor clock_net scan_net} {
  global spare_mix spare_row_width
  set db [ord::get_db]
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [inst_centre $anchor] x0 y0
  set x_start [spare_dbu [expr {$x0 - $spare_row_width / 2}]]
  set x $x_start
  set y [spare_dbu $y0]
  set x_end [expr {$x_start + [spare_dbu $spare_row_width]}]
  set cells {}

  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master spare_${index}_${kind}_$i]
      if {$x + [$master getWidth] > $x_end} {
        set x $x_start
        set y [expr {$y + $row_height}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      dict lappend cells $kind $inst
    }
  }

  # Tie nets from the cluster's own tie cell
  set tie [lindex [dict get $cells tie] 0]
  set low [odb::dbNet_create $block spare_${index}_low]
  set high [odb::dbNet_create $block spare_${index}_high]
  spare_connect $tie LO $low
  spare_connect $tie HI $high

  # Take scan_en from the anchor's branch of its tree, where it has one
  set anchor_scan [$anchor findITerm SCE]
  if {$anchor_scan ne "NULL" && [$anchor_scan getNet] ne "NULL"} {
    set scan_net [$anchor_scan getNet]
  }

  # The flops: data low, reset inactive, clocked later by a spare gate
  foreach flop [dict get $cells flop] {
    spare_connect $flop D $low
    spare_connect $flop RESET_B $high
    spare_connect $flop SCE $scan_net
    set q [odb::dbNet_create $block [$flop getName]_q]
    spare_connect $flop Q $q
  }

  # Every other input low, outputs open
  dict for {kind insts} $cells {
    if {$kind in {tie flop diode}} continue
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
  }

  # Join the anchor's region, so that legalization keeps the cluster there. In
  # a region too small for it (a partition's reset register) the cluster stays
  # outside, and legalization puts it beside the region.
  set group [$anchor getGroup]
  set region [$anchor getRegion]
  if {[region_area $anchor] < $::spare_region_min} {
    set group NULL
    set region NULL
  }
  foreach {kind insts} $cells {
    foreach inst $insts {
      if {$group ne "NULL"} {
        $group addInst $inst
      } elseif {$region ne "NULL"} {
        $region addInst $inst
      }
    }
  }
  return $cells
}

# A spare clock gate for a group of clusters, placed among them: shut in
# function and open in test, with its enable and test enable both on scan_en.
# With the enable tied low, sign-off's timer takes the gated clock as a
# constant in shift too, whatever the test enable, and leaves the chain after
# the spare flops untimed in every mode (run sp-1). A gate for each cluster
# drew 2.7 uW each on the free-running clock (run sp-2), so a few clusters
# share one.
# The enable comes through a buffer of its own, so that an ECO that opens the
# gate moves the enable off that buffer's short net and leaves scan_en's
# branch, which may run on met4, as it is.
proc add_spare_gate {index flops clock_net scan_net} {
  global spare_gate_master spare_enable_master
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $spare_gate_master] spare_clock_$index]
  set enable [odb::dbInst_create $block [[ord::get_db] findMaster $spare_enable_master] spare_clock_${index}_enable]
  set gated [odb::dbNet_create $block spare_clock_${index}_gated]
  $gated setSigType CLOCK
  set test [odb::dbNet_create $block spare_clock_${index}_test]
  spare_connect $enable A $scan_net
  spare_connect $enable X $test
  spare_connect $gate CLK $clock_net
  spare_connect $gate GATE $test
  spare_connect $gate SCE $scan_net
  spare_connect $gate GCLK $gated
  foreach flop $flops {
    spare_connect $flop CLK $gated
  }
  lassign [centroid $flops] x y
  set group [[lindex $flops 0] getGroup]
  set region [[lindex $flops 0] getRegion]
  foreach inst [list $gate $enable] {
    $inst setLocation [spare_dbu $x] [spare_dbu $y]
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    } elseif {$region ne "NULL"} {
      $region addInst $inst
    }
  }
  return [list $gate $enable]
}

# Groups of clusters for the gates: each cluster joins the nearest group that
# has room and whose first cluster lies within the span, else starts one.
proc spare_gate_groups {clusters} {
  global spare_gate_span spare_gate_clusters
  set groups {}
  foreach cluster $clusters {
    set here [centroid [dict get $cluster flop]]
    set best -1
    set index 0
    foreach group $groups {
      set far [point_distance $here [centroid [dict get [lindex $group 0] flop]]]
      if {[llength $group] < $spare_gate_clusters && $far <= $spare_gate_span && ($best < 0 || $far < $best_far)} {
        set best $index
        set best_far $far
      }
      incr index
    }
    if {$best < 0} {
      lappend groups [list $cluster]
    } else {
      lset groups $best [concat [lindex $groups $best] [list $cluster]]
    }
  }
  return $groups
}

# The clock domain of a register: the register clock when its clock comes
# through the register clock gate, else the core clock
proc register_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return core
  }
  set key [$net getName]
  if {![info exists ::spare_domains($key)]} {
    set ::spare_domains($key) [net_domain $net]
  }
  return $::spare_domains($key)
}

proc net_domain {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return core
    }
    if {[string match *u_reg_clock_gate* [$driver getName]]} {
      return reg
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return core
    }
    set net [$input getNet]
  }
  return core
}

# A chain link that a cluster's flops can join: a core-clock scan flop whose SCD
# is driven by another core-clock scan flop, on a net that feeds no D pin, so
# that no synchronizer's first stage gains a load.
proc spare_link_ok {inst} {
  if {[is_spare $inst] || [$inst findITerm SCD] eq "NULL" || [register_domain $inst] ne "core"} {
    return 0
  }
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      return 0
    }
  }
  if {$driver eq "" || [is_spare $driver] || [$driver findITerm SCD] eq "NULL"} {
    return 0
  }
  expr {[register_domain $driver] eq "core"}
}

# The next scan flop that a net reaches through buffers, inverters and lockup latches
proc next_scan_flop {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_register $inst]} {
        return $inst
      }
      set master [[$inst getMaster] getName]
      if {[regexp {__(buf|clkbuf|bufbuf|bufinv|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master] ||
          ([regexp {__dl\w+_\d+$} $master] && [[$iterm getMTerm] getName] eq "D")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# The top's chain segments, each traced from its partition's scan output:
# the chain of each flop and the number of flops in each segment
proc top_chain_segments {} {
  set chain_of [dict create]
  set lengths [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {(\d+)$} [$inst getName] -> partition]} continue
    foreach half {0 1} {
      set chain [expr {2 * $partition + $half}]
      set pin [$inst findITerm "scan_out\[$half\]"]
      if {$pin eq "NULL"} continue
      set count 0
      set net [$pin getNet]
      while {$net ne "NULL" && [set flop [next_scan_flop $net]] ne "" && ![dict exists $chain_of $flop]} {
        dict set chain_of $flop $chain
        incr count
        set net [[$flop findITerm Q] getNet]
      }
      dict set lengths $chain $count
    }
  }
  list $chain_of $lengths
}

# Put a cluster's flops into the scan chain in front of the nearest flop that can
# take them: previous -> spare flops -> that flop. Where the settings give a
# reach and the chains are known, the link is the one within the reach whose
# chain is shortest, so that the chains stay equal in length.
proc stitch_spare_flops {flops candidates {chains {}}} {
  set link [nearest_register [centroid $flops] $candidates]
  if {[llength $chains] && [info exists ::spare_link_reach]} {
    lassign $chains chain_of lengths
    set point [centroid $flops]
    set best_length ""
    foreach inst $candidates {
      if {![dict exists $chain_of $inst] || [point_distance $point [inst_centre $inst]] > $::spare_link_reach} continue
      set length [dict get $lengths [dict get $chain_of $inst]]
      if {$best_length eq "" || $length < $best_length} {
        set link $inst
        set best_length $length
      }
    }
    if {[dict exists $chain_of $link]} {
      dict incr lengths [dict get $chain_of $link] [llength $flops]
      uplevel 1 [list set chains [list $chain_of $lengths]]
    }
  }
  set previous [[$link findITerm SCD] getNet]
  foreach flop $flops {
    spare_connect $flop SCD $previous
    set previous [[$flop findITerm Q] getNet]
  }
  [$link findITerm SCD] connect $previous
  return $link
}

# Clusters over the level's logic, their flops stitched into the chains, legalized
# alone while every other cell keeps its place
proc add_spares {clock_net scan_net} {
  global spare_mix
  set block [ord::get_db_block]
  set registers [level_registers]
  set anchors [spare_anchors $registers]
  set candidates {}
  foreach inst $registers {
    if {[spare_link_ok $inst]} {
      lappend candidates $inst
    }
  }
  if {![llength $candidates]} {
    error "spares: no scan flop can take the spare flops"
  }

  set chains {}
  if {[info exists ::spare_link_reach]} {
    set chains [top_chain_segments]
    puts "spares: top chain segments of [dict values [lindex $chains 1]] flops before the spares"
  }

  set index 0
  set spares {}
  set clusters {}
  foreach anchor $anchors {
    set cells [add_spare_cluster $index $anchor $clock_net $scan_net]
    set link [stitch_spare_flops [dict get $cells flop] $candidates $chains]
    set candidates [lsearch -all -inline -not -exact $candidates $link]
    foreach {kind insts} $cells {
      lappend spares {*}$insts
    }
    lappend clusters $cells
    incr index
  }

  # Gates for groups of clusters, on scan_en where the first flop has it
  set index 0
  foreach group [spare_gate_groups $clusters] {
    set flops [concat {*}[lmap cluster $group { dict get $cluster flop }]]
    set group_scan [[[lindex $flops 0] findITerm SCE] getNet]
    lappend spares {*}[add_spare_gate $index $flops $clock_net $group_scan]
    incr index
  }

  # Legalize the spares alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![is_spare $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Keep the spares where they are; the gate and flops stay movable, since the
  # tree stage hangs them on a leaf of their own like every other gate
  set area 0.0
  set units [expr {pow([$block getDbUnitsPerMicron], 2)}]
  foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units}]
    if {[regexp {^spare_(\d+_flop_\d+|clock_\d+)$} [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_\d+_(low|high)$} [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  if {[llength $chains]} {
    puts "spares: top chain segments of [dict values [lindex $chains 1]] flops with the spares"
  }
  puts [format "spares: %d clusters, %d gates, %d cells, %.0f um2, every register within %.0f um before legalization" \
    [llength $anchors] $index [llength $spares] $area $::spare_cover_radius]
  return $spares
}
