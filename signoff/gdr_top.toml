# Top level sign-off
include = "signoff/gdr_top.limits.toml"
design = "design.json"

[files]
synth = "build/gdr_top/synth.v"
def = "build/gdr_top/final.def"
gds = "build/gdr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gdr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gdr_top_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "gdr_chain"
lef = "build/gdr_chain/views/gdr_chain.lef"
gds = "build/gdr_chain/final.gds"
lib = { slow = "build/gdr_chain/views/gdr_chain_ss_100C_1v60.lib", typical = "build/gdr_chain/views/gdr_chain_tt_025C_1v80.lib", fast = "build/gdr_chain/views/gdr_chain_ff_n40C_1v95.lib" }

# Asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, synchronized on core_clk for assertion and release"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"
