# gdr_top: delay cells on the register reset's output mask

# The register reset masks the AXI ready and valid outputs at once, and its
# bound from s_axi_aresetn leaves those paths little time at 10 ns. The flow's
# hold repair puts a large delay cell on each, since in its sessions the
# forwarded clock's reference arrives otherwise than in sign-off's, where the
# same outputs keep over 0.3 ns of hold at ff. Each such cell is swapped for a
# smaller delay cell, and sign-off's timing judges the result.
source [file join [file dirname [info script]] setup.tcl]

set mask_outputs {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}
set large_delay sky130_fd_sc_hd__dlygate4sd3_1
set small_delay sky130_fd_sc_hd__dlygate4sd2_1

open_top_stage final
set block [ord::get_db_block]

# Walk from each output back through its buffers and delay cells
set swapped {}
foreach port $mask_outputs {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} break
    set master [[$driver getMaster] getName]
    if {$master eq $large_delay} {
      lappend swapped $driver
    } elseif {![regexp {__(buf|clkbuf|dlygate4sd\d)_\d+$} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
puts "mask_outputs: [llength $swapped] delay cells to swap"
if {![llength $swapped]} {
  puts "mask_outputs: nothing to swap, final.odb stays as it is"
  exit
}

# Swap the cells and legalize them alone
remove_fillers
global_route -start_incremental
set small_master [[ord::get_db] findMaster $small_delay]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set touched {}
foreach inst $swapped {
  puts "mask_outputs: [$inst getName] $large_delay -> $small_delay"
  $inst swapMaster $small_master
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Route the swapped cells' nets again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
route_in_detail [report_path mask_outputs_drc.rpt] [report_path mask_outputs_antenna.rpt]

# Fill the rows
filler_placement $::fill_cells
global_connect
check_placement

save_stage mask_outputs 1
write_db [stage_path final]
write_def [stage_path final def]
puts "mask_outputs: saved [stage_path final]"
