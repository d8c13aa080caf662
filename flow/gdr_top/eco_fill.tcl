# gdr_top ECO: new cells in the rows' fill, and the routing after

# Runs of fill cells on each row, where the new gates go
# A gate takes the run nearest its anchor that is wide enough, and only the fill
# cells under it are taken out. No start cell moves.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set fill_masters [lmap name $::fill_cells { $db findMaster $name }]
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ni $fill_masters} continue
  set box [$inst getBBox]
  dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y fills} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $fills]
}

# Keep a site free beside the cells that the placement pads for npc.2
set padded_masters [lmap name $npc_padded_cells { $db findMaster $name }]
set padded_edges [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ni $padded_masters} continue
  set box [$inst getBBox]
  dict set padded_edges [$box yMin],[$box xMin] 1
  dict set padded_edges [$box yMin],[$box xMax] 1
}
set freed 0
set search_rows [expr {int(30.0 * $dbu)}]

proc place_in_fill {inst x y {pad 0}} {
  global fill_rows site_width search_rows freed padded_edges
  set width [[$inst getMaster] getWidth]
  set margin [expr {$pad * $site_width}]
  set want [expr {$x - $width / 2}]
  set best {}
  dict for {row fills} $fill_rows {
    if {abs($row - $y) > $search_rows} continue
    set start -1
    set end -1
    foreach fill [concat $fills {{-1 -1 {}}}] {
      lassign $fill x0 x1
      if {$x0 == $end} {
        set end $x1
        continue
      }
      if {[dict exists $padded_edges $row,$start]} {
        incr start $site_width
      }
      if {[dict exists $padded_edges $row,$end]} {
        incr end -$site_width
      }
      incr start $margin
      incr end -$margin
      if {$start >= $margin && $end - $start >= $width} {
        set offset [expr {max(0, min($end - $start - $width, $want - $start))}]
        set place [expr {$start + $offset / $site_width * $site_width}]
        set cost [expr {abs($place - $want) + abs($row - $y)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $row $place]
        }
      }
      set start $x0
      set end $x1
    }
  }
  if {$best eq {}} {
    error "eco: no free run of [expr {$width / $site_width}] sites near [$inst getName]"
  }
  lassign $best cost row place
  set kept {}
  set orient {}
  foreach fill [dict get $fill_rows $row] {
    lassign $fill x0 x1 cell
    if {$x1 <= $place || $x0 >= $place + $width} {
      lappend kept $fill
      continue
    }
    set orient [$cell getOrient]
    odb::dbInst_destroy $cell
    incr freed
  }
  dict set fill_rows $row $kept
  if {$pad} {
    dict set padded_edges $row,$place 1
    dict set padded_edges $row,[expr {$place + $width}] 1
  }
  $inst setOrient $orient
  $inst setLocation $place $row
  $inst setPlacementStatus PLACED
}

# Check the new cells' places and that no start cell moved or changed, route
# the changed nets again and fill the rows
proc finish_eco {prefix before touched eco_dir} {
  global block npc_padded_cells
  set_placement_padding -masters $npc_padded_cells -left 1 -right 1
  check_placement
  global_connect

  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      puts "$prefix: start cell $name moved or changed"
      incr moved
    }
  }
  if {$moved} {
    error "$prefix: $moved start cells moved or changed"
  }

  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$prefix: [dict size $touched] nets to route"
  global_route -end_incremental
  route_in_detail [file join $eco_dir route_drc.rpt] [file join $eco_dir antenna.rpt]

  filler_placement -prefix ECO_FILLER_ $::fill_cells
  global_connect
  check_placement

  # Tie the new cells' supply pins that no rule reached. A database read from
  # DEF, as release 1.6's top is, holds no global connection rules.
  set power [$block findNet VPWR]
  set ground [$block findNet VGND]
  set tied 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} continue
      switch -- [[$iterm getMTerm] getSigType] {
        POWER {
          $iterm connect $power
          incr tied
        }
        GROUND {
          $iterm connect $ground
          incr tied
        }
      }
    }
  }
  puts "$prefix: $tied supply pins tied that no rule reached"
}
