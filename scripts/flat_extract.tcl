# Netlist and parasitics of one level

set level $::env(FLAT_LEVEL)
set database $::env(FLAT_DB)
set out_dir $::env(FLAT_OUT)
set routed [expr {$::env(FLAT_STAGE) eq "routed"}]
set spef_rules $::env(FLAT_RULES)
file mkdir $out_dir

# Read the database, which holds its own LEF
set ::block checks
source flow/lib/setup.tcl
read_liberty [cell_liberty ss_100C_1v60]
read_db $database
puts "flat_extract: read $database ($::env(FLAT_STAGE))"

# Write the netlist without fill, decap and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $out_dir netlist.v]
puts "flat_extract: wrote [file join $out_dir netlist.v]"

# Extract the routed wires with the kit's rules
if {$routed} {
  dict for {corner rc} $spef_rules {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file [file join $::rules_dir rules.openrcx.sky130A.$rc.calibre]
    write_spef [file join $out_dir $corner.spef]
    puts "flat_extract: extracted $corner with the $rc rules"
  }
  exit
}

# Estimate the placed wires, one corner at a time
# The kit's rules give the per-micron values that the flow itself places with.
dict for {corner rc} $spef_rules {
  dict for {layer values} [layer_rc_from_rules $rc] {
    set_layer_rc -layer $layer -resistance [dict get $values r] -capacitance [dict get $values c]
  }
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met4 met3}
  estimate_parasitics -placement -spef_file [file join $out_dir $corner.spef]
  puts "flat_extract: estimated $corner from the placement with the $rc rules"
}
