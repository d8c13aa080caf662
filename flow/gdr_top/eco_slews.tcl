# gdr_top metal-only change: slew of each net that the change touched, at ss
# with sign-off's extracted parasitics, on the changed top and on its base.
# A report for the record, not a check: sign-off's electrical check judges.

source [file join [file dirname [info script]] setup.tcl]

foreach name {ECO_SLEW_DB ECO_SLEW_SPEF ECO_SLEW_BASE_DB ECO_SLEW_BASE_SPEF ECO_SLEW_NETS ECO_SLEW_OUT ECO_SLEW_BASE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_slews: set $name"
  }
}
set corner ss_100C_1v60

# Driver, slew and routed wire of each listed net that the database holds
proc net_slews {db spef names} {
  read_liberty [cell_liberty $::corner]
  read_liberty [sram_liberty]
  read_liberty [dict get $::chain_libs $::corner]
  read_db $db
  read_spef $spef
  read_sdc $::func_sdc
  set block [ord::get_db_block]
  set found [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    dict set found $name [list [[$inst getMaster] getName] [$inst getName] [get_property $pin slew_max] $length \
      [expr {[llength [$net getITerms]] - 1}]]
  }
  return $found
}

set in [open $::env(ECO_SLEW_NETS)]
set names [lsearch -all -inline -not [split [string trim [read $in]] "\n"] {}]
close $in

# The base first, in a session of its own, then the changed top
if {[info exists ::env(ECO_SLEW_PASS)] && $::env(ECO_SLEW_PASS) eq "base"} {
  set out [open $::env(ECO_SLEW_OUT) w]
  dict for {name figures} [net_slews $::env(ECO_SLEW_BASE_DB) $::env(ECO_SLEW_BASE_SPEF) $names] {
    puts $out [join [concat [list $name] $figures] \t]
  }
  close $out
  exit
}
set changed [net_slews $::env(ECO_SLEW_DB) $::env(ECO_SLEW_SPEF) $names]
set base [dict create]
if {[file exists $::env(ECO_SLEW_BASE_OUT)]} {
  set in [open $::env(ECO_SLEW_BASE_OUT)]
  foreach line [split [string trim [read $in]] "\n"] {
    set fields [split $line \t]
    dict set base [lindex $fields 0] [lrange $fields 1 end]
  }
  close $in
}
set rows {}
dict for {name figures} $changed {
  lassign $figures master inst slew length loads
  set before new
  set before_length -
  if {[dict exists $base $name]} {
    set before [format %.3f [lindex [dict get $base $name] 2]]
    set before_length [format %.1f [lindex [dict get $base $name] 3]]
  }
  lappend rows [list $name [regsub {^sky130_fd_sc_hd__} $master {}] $slew $before $length $before_length $loads]
}
set rows [lsort -real -decreasing -index 2 $rows]
set out [open $::env(ECO_SLEW_OUT) w]
puts $out "Slew at the driver of each net that the change touched, $corner, sign-off's parasitics"
puts $out [format "%-40s %-10s %9s %9s %9s %9s %5s" net driver slew_ns base_ns wire_um base_um loads]
foreach row $rows {
  lassign $row name master slew before length before_length loads
  puts $out [format "%-40s %-10s %9.3f %9s %9.1f %9s %5d" $name $master $slew $before $length $before_length $loads]
}
close $out
puts "eco_slews: [llength $rows] nets, worst [lindex $rows 0 0] at [format %.3f [lindex $rows 0 2]] ns, written to $::env(ECO_SLEW_OUT)"
