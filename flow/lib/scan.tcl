# Scan insertion by odb

# The scan twin of a flop master (dfxtp_1 -> sdfxtp_1, dfrtp_2 -> sdfrtp_2), or NULL.
proc scan_twin {master} {
  set db [ord::get_db]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> prefix flop]} {
    return NULL
  }
  set twin [$db findMaster ${prefix}s$flop]
  if {$twin eq "NULL"} {
    return NULL
  }
  return $twin
}

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}
}

# Area that the scan swap will add, in um2.
proc scan_area_growth {} {
  set growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin ne "NULL"} {
      set growth [expr {$growth + [master_area $twin] - [master_area [$inst getMaster]]}]
    }
  }
  return $growth
}

# Replace every flop by its scan twin under the same name, with SCE on the enable net.
# swapMaster refuses masters with other pins, so each flop is rebuilt and rewired.
proc swap_scan_flops {enable_net} {
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} continue
    set name [$inst getName]
    set location [$inst getLocation]
    set placed [$inst isPlaced]
    set group [$inst getGroup]
    set region [$inst getRegion]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $scan
    } elseif {$region ne "NULL"} {
      $region addInst $scan
    }
    if {$placed} {
      $scan setLocation {*}$location
      $scan setPlacementStatus PLACED
    }
    incr swapped
  }
  puts "swapped $swapped flops for their scan twins"
  return $swapped
}

# Scan flops in the order of a chain that runs north along its inner column and
# returns south along its outer one, band by band, serpentine within a band.
proc chain_order {flops middle band} {
  set inner {}
  set outer {}
  set xs [lsort -real [lmap flop $flops { lindex [$flop getLocation] 0 }]]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set near [expr {abs($x - $middle) < abs($split - $middle) || ($x == $split)}]
    set key [list [expr {int($y / $band)}] $x $flop]
    if {$near} {
      lappend inner $key
    } else {
      lappend outer $key
    }
  }
  set order {}
  foreach {column rising} [list $inner 1 $outer 0] {
    set bands [dict create]
    foreach key $column {
      dict lappend bands [lindex $key 0] $key
    }
    set band_order [lsort -integer [dict keys $bands]]
    if {!$rising} {
      set band_order [lreverse $band_order]
    }
    set eastward 1
    foreach index $band_order {
      set row [lsort -real -index 1 [dict get $bands $index]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      foreach key $row {
        lappend order [lindex $key 2]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

proc signal_pin_count {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      incr count
    }
  }
  return $count
}

# Stitch the placed scan flops into chains of equal length, scan_in[j] to scan_out[j].
# The RTL ties scan_out low; that tie is removed and a buffer drives each port.
proc stitch_scan_chains {chains band_rows buffer_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set band [expr {$band_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]
  set size [expr {int(ceil([llength $flops] / double($chains)))}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set order [chain_order $members $middle $band]

    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      error "stitch_scan_chains: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $previous
    }
    foreach flop $order {
      [$flop findITerm SCD] connect $previous
      set q [$flop findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
        $q connect $previous
      }
    }

    # Drive the port from the last flop
    set tie_net [$output getNet]
    if {$tie_net ne "NULL"} {
      $output disconnect
      if {![llength [$tie_net getBTerms]]} {
        foreach iterm [$tie_net getITerms] {
          set driver [$iterm getInst]
          $iterm disconnect
          if {![signal_pin_count $driver]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $tie_net
      }
    }
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $output connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    puts "scan chain $chain: [llength $order] flops"
  }
}
