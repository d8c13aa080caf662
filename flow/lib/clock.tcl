# Clock leaves built by hand

# A clock net of a new name
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Mean location of pins in database units
proc pins_center {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Put a buffer between two nets with its middle at a point in database units.
# The caller legalizes it.
proc add_clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_cells $inst
  return $inst
}

# Halve a list of pins across the longer side of their box until each group
# holds at most size pins and spans at most span um.
proc bisect_pins {iterms size span} {
  if {[llength $iterms] < 2} {
    return [list $iterms]
  }
  set placed {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $x $y $iterm]
  }
  set xs [lmap entry $placed { lindex $entry 0 }]
  set ys [lmap entry $placed { lindex $entry 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set limit [expr {$span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $iterms] <= $size && max($width, $height) <= $limit} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap entry [lsort -integer -index $axis $placed] { lindex $entry 2 }]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect_pins [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [bisect_pins [lrange $sorted $half end] $size $span]
}

# Put a driver's loads into groups of at most size pins and span um, each
# behind a buffer at its middle. Returns the middle of the buffers. New names
# lose the brackets of bus indices, which the parasitics writer mangles, and
# nets differ from cells, which a netlist cannot hold under one name.
proc split_leaves {driver loads size span master name} {
  regsub -all {[][\\]+} $name _ name
  foreach iterm $loads {
    $iterm disconnect
  }
  set middles {}
  set leaf 0
  foreach group [bisect_pins $loads $size $span] {
    lassign [pins_center $group] x y
    lappend middles [list $x $y]
    set net [clock_net ${name}_leaf${leaf}_out]
    foreach iterm $group {
      $iterm connect $net
    }
    add_clock_buffer ${name}_leaf$leaf $master $x $y $driver $net
    incr leaf
  }
  middle_of_points $middles
}

# Mean of a list of points
proc middle_of_points {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Give a clock gate leaves of at most size registers, at its strongest size,
# and move it to their middle, so that its output wire stays short.
proc gate_leaves {gate size span gate_master leaf_master} {
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$gated getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  lassign [split_leaves $gated $loads $size $span $leaf_master [$gate getName]] x y
  $gate swapMaster [[ord::get_db] findMaster $gate_master]
  $gate setLocation [expr {int($x - [[$gate getMaster] getWidth] / 2)}] [expr {int($y)}]
}
