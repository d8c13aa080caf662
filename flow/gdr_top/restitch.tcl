# gdr_top scan chains on the final placement

# Order points {name x y} from a start point to a finish point: nearest next,
# then segments reversed while that shortens the path. Nearest next alone
# leaves its last points far apart, and a tail link of 840 um pulled a FIFO
# register away from its clock gate in release 1.7's placement.
proc tour_order {points start finish} {
  set names {}
  set xs [list [lindex $start 0]]
  set ys [list [lindex $start 1]]
  set left $points
  lassign $start x y
  while {[llength $left]} {
    set best -1
    set index 0
    foreach point $left {
      set far [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$best < 0 || $far < $best} {
        set best $far
        set nearest $index
      }
      incr index
    }
    lassign [lindex $left $nearest] name x y
    lappend names $name
    lappend xs $x
    lappend ys $y
    set left [lreplace $left $nearest $nearest]
  }
  lappend xs [lindex $finish 0]
  lappend ys [lindex $finish 1]

  # Reverse segments between fixed ends while any reversal gains
  set last [expr {[llength $xs] - 1}]
  for {set pass 0} {$pass < 100} {incr pass} {
    set gained 0
    for {set i 0} {$i < $last - 2} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set bx [lindex $xs [expr {$i + 1}]]
      set by [lindex $ys [expr {$i + 1}]]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs [expr {$j + 1}]]
        set dy [lindex $ys [expr {$j + 1}]]
        set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0.01} {
          set xs [concat [lrange $xs 0 $i] [lreverse [lrange $xs [expr {$i + 1}] $j]] [lrange $xs [expr {$j + 1}] end]]
          set ys [concat [lrange $ys 0 $i] [lreverse [lrange $ys [expr {$i + 1}] $j]] [lrange $ys [expr {$j + 1}] end]]
          set names [concat [lrange $names 0 [expr {$i - 1}]] [lreverse [lrange $names $i [expr {$j - 1}]]] \
            [lrange $names $j end]]
          set bx $cx
          set by $cy
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set gained 1
        }
      }
    }
    if {!$gained} break
  }
  return $names
}

proc restitch_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The next element of a chain from a net: a scan flop by its SCD, the lockup
# latch by its D, or the scan output port, through the buffers and inverters
# that repair put on the link. Returns {kind inst-or-port}.
proc chain_next {net port_name} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst]
      }
      if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        return [list lockup $inst]
      }
      if {[regexp {__(buf|clkbuf|bufbuf|bufinv|inv|clkinv|clkinvlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master]} {
        dict set ::chain_repeaters $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

proc output_net {inst pin} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# Take out the buffers and inverters met on the old links whose outputs now drive nothing
proc remove_dead_repeaters {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [dict keys $::chain_repeaters] {
      set dead 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          set dead 0
        }
      }
      if {!$dead} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      dict unset ::chain_repeaters $inst
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
  return $removed
}

# Every ordering of a list
proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set found {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend found [concat [list $item] $rest]
    }
  }
  return $found
}

# A spare flop, and the cluster that it belongs to
proc spare_flop {inst} {
  string match spare_*_flop_* [$inst getName]
}

proc spare_cluster {inst} {
  regsub {_flop_\d+$} [$inst getName] {} cluster
  return $cluster
}

proc point_gap {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Stitch the top's chain segments again on the placed flops. Each chain keeps
# its start (the partition's scan output, or chain 0's register-clock run and
# lockup latch, which stay as they are) and its port. The flops after the
# starts are dealt from west to east into slices of equal chain length, each
# chain takes the slice that suits its start and port best, and each slice is
# ordered by tour_order. A synchronizer's first stage stays right ahead of its
# second, and a spare cluster's flops stay together in their order. Fail where
# a link between two flops is longer than the cap.
proc restitch_scan_chains {chains cap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::chain_repeaters [dict create]
  set ::restitch_links {}

  # Walk each chain as it stands
  set units {}
  set total 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set partition [$block findInst u_chain[expr {$chain / 2}]]
    set port_name "scan_out\[$chain\]"
    set partition_pin [$partition findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set net [$partition_pin getNet]
    lassign [$partition_pin getAvgXY] found x y
    set start($chain) [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set head($chain) [$partition_pin getNet]
    set fixed($chain) 0
    set flops {}
    while 1 {
      set next [chain_next $net $port_name]
      if {![llength $next]} {
        set loads [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
        error "restitch: chain $chain stops after [llength $flops] flops at net [$net getName] ($loads)"
      }
      lassign $next kind item
      if {$kind eq "port"} break
      if {$kind eq "lockup"} {
        set fixed($chain) [llength $flops]
        set flops {}
        set start($chain) [restitch_centre $item]
        set head($chain) [output_net $item Q]
        set net $head($chain)
        continue
      }
      lappend flops $item
      set net [output_net $item Q]
    }
    incr total [expr {$fixed($chain) + [llength $flops]}]

    # The port, driven by its buffer once the ports are buffered
    set port($chain) [$block findBTerm $port_name]
    set port_driver($chain) ""
    foreach iterm [[$port($chain) getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::port_buffer} {
        set port_driver($chain) [$iterm getInst]
      }
    }
    if {$port_driver($chain) ne ""} {
      set finish($chain) [restitch_centre $port_driver($chain)]
    } else {
      lassign [$port($chain) getFirstPinLocation] found x y
      set finish($chain) [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }

    set members {}
    foreach flop $flops follower [concat [lrange $flops 1 end] {{}}] {
      lappend members $flop
      if {$follower ne "" && [[$follower findITerm D] getNet] eq [[$flop findITerm Q] getNet]} continue
      if {$follower ne "" && [spare_flop $flop] && [spare_cluster $flop] eq [spare_cluster $follower]} continue
      lappend units $members
      set members {}
    }
  }

  # Deal the units from west to east into slices of equal chain length
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [restitch_centre [lindex $unit 0]] 0] $unit]
  }
  set keyed [lsort -real -index 0 $keyed]
  set target [expr {$total / double($chains)}]

  # Try each piece as chain 0's shorter one, and every assignment of the
  # others, by the distance from each chain's start through its piece's middle
  # to its port
  set best_cost ""
  for {set short 0} {$short < $chains} {incr short} {
    set pieces {}
    set piece {}
    set index 0
    set limit [expr {$short == 0 ? $target - $fixed(0) : $target}]
    set filled 0
    foreach entry $keyed {
      set unit [lindex $entry 1]
      if {[llength $piece] && $filled + [llength $unit] / 2.0 > $limit && [llength $pieces] < $chains - 1} {
        lappend pieces $piece
        set piece {}
        set filled 0
        incr index
        set limit [expr {$index == $short ? $target - $fixed(0) : $target}]
      }
      lappend piece $unit
      set filled [expr {$filled + [llength $unit]}]
    }
    lappend pieces $piece
    set middles [lmap piece $pieces {
      set points [lmap unit $piece { restitch_centre [lindex $unit 0] }]
      list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    }]
    set others {}
    for {set other 0} {$other < $chains} {incr other} {
      if {$other != $short} {
        lappend others $other
      }
    }
    foreach assignment [permutations $others] {
      set chosen [concat [list $short] $assignment]
      set cost 0
      for {set chain 0} {$chain < $chains} {incr chain} {
        set middle [lindex $middles [lindex $chosen $chain]]
        set cost [expr {$cost + [point_gap $start($chain) $middle] + [point_gap $middle $finish($chain)]}]
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best_pieces $pieces
        set best_chosen $chosen
      }
    }
  }

  # Order and connect each chain
  set longest 0
  set longest_link none
  for {set chain 0} {$chain < $chains} {incr chain} {
    set piece [lindex $best_pieces [lindex $best_chosen $chain]]
    set points [lmap unit $piece { concat [list $unit] [restitch_centre [lindex $unit 0]] }]
    set order [tour_order $points $start($chain) $finish($chain)]
    set previous $head($chain)
    set here $start($chain)
    set count 0
    foreach unit $order {
      foreach flop $unit {
        set place [restitch_centre $flop]
        set link [point_gap $place $here]
        if {$count > 0} {
          lappend ::restitch_links [list $link $previous_name [$flop getName]]
          if {$link > $longest} {
            set longest $link
            set longest_link "$previous_name to [$flop getName]"
          }
        }
        [$flop findITerm SCD] disconnect
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop Q]
        set previous_name [$flop getName]
        set here $place
        incr count
      }
    }
    if {$port_driver($chain) ne ""} {
      [$port_driver($chain) findITerm A] disconnect
      [$port_driver($chain) findITerm A] connect $previous
    } else {
      $port($chain) disconnect
      $port($chain) connect $previous
    }
    set length($chain) [expr {$count + $fixed($chain)}]
    puts [format "restitch: chain %d, %d flops after its start and %d in the register-clock run, from %.0f %.0f" \
      $chain $count $fixed($chain) {*}$start($chain)]
  }
  puts "restitch: [remove_dead_repeaters] repeaters left without loads taken out"
  set lengths [lmap chain [lsort -integer [array names length]] { set length($chain) }]
  puts "restitch: chains of [join $lengths { }] flops"
  puts [format "restitch: longest link between flops %.1f um (%s), cap %.1f um" $longest $longest_link $cap]
  foreach link [lrange [lsort -real -decreasing -index 0 $::restitch_links] 0 9] {
    puts [format "restitch: link of %.1f um from %s to %s" {*}$link]
  }
  if {$longest > $cap} {
    error [format "restitch: a link of %.1f um (%s) is longer than the cap of %.1f um" $longest $longest_link $cap]
  }
}
