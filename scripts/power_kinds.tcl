# Drivers and loads of the buffer and clock-cell nets of a level

set database $::env(KINDS_DB)
set out_path $::env(KINDS_OUT)
puts "power_kinds: tracing $database"
read_db $database
set block [ord::get_db_block]

# Name the driver of a net: an instance pin, an input port or nothing
proc driver_of {net} {
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    return [list cell [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list port [$bterm getName] - -]
    }
  }
  return {none - - -}
}

# List the loads of an instance's output: instance/pin, or port:name
proc loads_of {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} {
        lappend loads "port:[$bterm getName]"
      }
    }
  }
  return [expr {[llength $loads] ? [join $loads " "] : "-"}]
}

# Write one row for each instance with an A or CLK input
file mkdir [file dirname $out_path]
set out [open $out_path w]
puts $out [join {instance pin net driver_kind driver driver_master driver_pin loads} "\t"]
set rows 0
foreach inst [$block getInsts] {
  set iterm NULL
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} break
  }
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set row [list - none - - -]
  } else {
    set row [list [$net getName] {*}[driver_of $net]]
  }
  puts $out [join [list [$inst getName] $pin {*}$row [loads_of $inst]] "\t"]
  incr rows
}
close $out
puts "power_kinds: wrote $rows drivers to $out_path"
