# gdr_chain netlist for equivalence

source flow/gdr_chain/setup.tcl
open_stage place

# Write the placed, scan-stitched netlist
set netlist $::env(NETLIST_OUT)
file mkdir [file dirname $netlist]
write_verilog $netlist
puts "wrote $netlist"
