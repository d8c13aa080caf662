# Slack at each partition port group, alone and flat

set view $::env(BUDGET_VIEW)
set corner $::env(BUDGET_CORNER)
set inputs $::env(BUDGET_INPUTS)
set out_file $::env(BUDGET_OUT)
puts "budget_slack: $view at $corner"

# Read the kit and the netlists
set ::block checks
source flow/lib/setup.tcl
read_liberty [cell_liberty $corner]
read_liberty [file join $::sram_dir lib ${::sram_name}_TT_1p8V_25C.lib]
read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::sram_lef
read_verilog [file join $inputs gdr_chain netlist.v]

# Link one level, with its parasitics and constraints
set ::clock_tree_built 1
if {$view eq "chain"} {
  link_design gdr_chain
  read_spef [file join $inputs gdr_chain $corner.spef]
  read_sdc constraints/gdr_chain_func.sdc
  set prefixes {{}}
} else {
  read_verilog [file join $inputs gdr_top netlist.v]
  link_design -hier gdr_top
  read_spef [file join $inputs gdr_top $corner.spef]
  foreach partition {u_chain0 u_chain1 u_chain2 u_chain3} {
    read_spef -path $partition [file join $inputs gdr_chain $corner.spef]
  }
  read_sdc constraints/gdr_top_func.sdc
  set prefixes {u_chain0/ u_chain1/ u_chain2/ u_chain3/}
}
set_propagated_clock [all_clocks]

# Port groups of the partition
set groups {
  in_data input {in_data[*]}
  in_control input {in_valid in_eoe}
  threshold input {threshold[*]}
  stall input {stall}
  rst_n input {rst_n}
  kept_data output {kept_data[*]}
  kept_control output {kept_valid kept_last overflow}
}

# Write the worst setup and hold slack through each group
set out [open $out_file w]
puts $out "view\tprefix\tgroup\tsetup_ns\thold_ns"
foreach prefix $prefixes {
  foreach {group direction names} $groups {
    set pins {}
    foreach name $names {
      if {$view eq "chain"} {
        set pins [concat $pins [get_ports $name]]
      } else {
        set pins [concat $pins [get_pins $prefix$name]]
      }
    }
    set slacks {}
    foreach delay {max min} {
      if {$view eq "chain" && $direction eq "input"} {
        set paths [find_timing_paths -from $pins -path_delay $delay -group_path_count 1]
      } elseif {$view eq "chain"} {
        set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
      } else {
        set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
      }
      if {[llength $paths] == 0} {
        error "budget_slack: no $delay path through $prefix$group"
      }
      lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
    }
    puts $out "$view\t$prefix\t$group\t[lindex $slacks 0]\t[lindex $slacks 1]"
  }
}
close $out
puts "budget_slack: wrote $out_file"
