# gdr_top: hold delay of the register reset's output mask, moved to the register side

# The ECO round's hold repair puts a delay cell between the mask's last gate
# and the output, where it also lies on s_axi_aresetn's bound. Each such cell is
# taken out and put in front of each of the gate's inputs whose cone does not
# reach s_axi_aresetn, which need the delay for hold, so that the bound no
# longer carries it.
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clock.tcl]

set mask_outputs {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}
open_top_stage final
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Whether a net's fan-in cone reaches the register reset's port within a few
# cells, registers aside
proc from_reset_port {net {depth 0}} {
  if {[llength [$net getBTerms]]} {
    return [expr {[[lindex [$net getBTerms] 0] getName] eq "s_axi_aresetn"}]
  }
  set driver [driver_of $net]
  if {$driver eq "" || $depth > 6 || [$driver findITerm CLK] ne "NULL"} {
    return 0
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_reset_port [$iterm getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# Find each delay cell behind a mask output, and the gate input that it moves to
set moves {}
foreach port $mask_outputs {
  set net [[$block findBTerm $port] getNet]
  set delay ""
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[regexp {__(clkdlybuf4s\d+|dlygate4sd\d)_\d+$} $master] && $delay eq ""} {
      set delay $driver
    } elseif {[llength $inputs] > 1} {
      if {$delay ne ""} {
        set pins [lmap iterm $inputs { expr {[from_reset_port [$iterm getNet]] ? [continue] : $iterm} }]
        if {[llength $pins] && [llength $pins] < [llength $inputs]} {
          lappend moves [list $port $delay $pins]
        }
      }
      break
    }
    if {![llength $inputs]} break
    set net [[lindex $inputs 0] getNet]
  }
}
puts "mask_move: [llength $moves] delay cells to move"
if {![llength $moves]} {
  puts "mask_move: nothing to move, final.odb stays as it is"
  exit
}

# Move them, then legalize the new cells alone and route the touched nets again
clear_fill
global_route -start_incremental
set touched {}
set new_cells {}
foreach move $moves {
  lassign $move port delay pins
  set master [[$delay getMaster] getName]
  set in_net [[$delay findITerm A] getNet]
  set out_net [[$delay findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {$iterm ne [$delay findITerm X]} {
      $iterm connect $in_net
    }
  }
  foreach bterm [$out_net getBTerms] {
    $bterm connect $in_net
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $out_net
  dict set touched [$in_net getName] 1
  foreach pin $pins {
    set gate [$pin getInst]
    set name [plain_name [$gate getName]]_[[$pin getMTerm] getName]_mask_hold
    set cell [insert_buffer -buffer_cell $master -load_pins [sta::db_to_sta_pin $pin] -buffer_name $name \
      -net_name ${name}_out -location [lmap value [$gate getLocation] { expr {$value / double($::dbu)} }]]
    set inst [sta::sta_to_db_inst $cell]
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    puts "mask_move: $master from $port's output to [$gate getName]/[[$pin getMTerm] getName]"
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
route_in_detail [report_path mask_move_drc.rpt] [report_path mask_move_antenna.rpt]

# Fill the rows
filler_placement $::fill_cells
global_connect
check_placement

save_stage mask_move 1
write_db [stage_path final]
write_def [stage_path final def]
puts "mask_move: saved [stage_path final]"
