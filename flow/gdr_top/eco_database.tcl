# gdr_top database of a metal-only change

source [file join [file dirname [info script]] setup.tcl]

# Read the spliced DEF with the LEFs that the change was routed with
read_lef $::tech_lef
foreach lef [cell_lefs_with_plain_diodes] {
  read_lef $lef
}
read_lef [sram_lef_with_antennas]
read_lef $chain_lef
read_def [stage_path final def]
write_db [stage_path final]
puts "eco_database: wrote [stage_path final]"
