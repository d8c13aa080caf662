# Top level sign-off of release 1.2 with its kept-track outputs cleared at a
# clock edge
# The patched RTL and testbench come from make clear-sources, the synthesized
# patched RTL from make clear-synth, and the layout from the output clear
# ECO's stage on the saturating-counter ECO's routed top (make clear-layout).
include = "signoff/gdr_top.limits.toml"
design = "build/eco/output_clear/design.json"

[files]
synth = "build/gdr_top_saturate_clear/synth.v"
def = "build/gdr_top_saturate_clear/final.def"
gds = "build/gdr_top_saturate_clear/final.gds"

# The saturating-counter ECO's routed top is the start. Gates are only added.
[frozen]
start = "build/gdr_top_saturate/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The ECO's own targets, from run clear-layout-1: an AND gate on each of the
# 76 registers behind the kept-track outputs, 7 tie cells, the antenna
# repair's cells on the new nets, and room for 12 cells beyond the gates and
# ties; no start cell moved or removed; the nets that the change touches
# (each register's D net and gated net, the reset nets and the ties) with
# some room for neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 95

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250

# The ECO changes gdr_merger alone, so the mutants are drawn from it and from
# the counters and the register file, whose kept netlists the mutated top
# cannot drive. A kept module keeps the modules inside it.
[[mutants.keep]]
module = "gdr_clock_gate"
reason = "unchanged by the output clear ECO, which changes gdr_merger only; release 1.2's sign-off judged its mutants"

[[mutants.keep]]
module = "gdr_chain"
reason = "unchanged by the output clear ECO, which changes gdr_merger only; release 1.2's sign-off judged its mutants"

[[mutants.keep]]
module = "gdr_sector"
reason = "unchanged by the output clear ECO, which changes gdr_merger only; release 1.2's sign-off judged its mutants"

[[mutants.keep]]
module = "gdr_clock_reset"
reason = "unchanged by the output clear ECO, which changes gdr_merger only; release 1.2's sign-off judged its mutants"

# A bench outside the locked bench, on the top's ports: the kept-track
# outputs around core resets with a word held at the edge after the reset
# takes effect, every register address, and AXI transfers held behind a
# response (mutants 0 and 19 of the first draw survive the locked bench)
[[extra_bench]]
top = "gdr_reset_outputs_tb"
files = ["eco/output_clear/gdr_reset_outputs_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[mode]]
name = "func"
sdc = ["constraints/gdr_top_func.sdc", "constraints/clear_arcs.sdc", "constraints/core_reset_arcs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gdr_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gdr_top_capture.sdc"]

# The layout reads a copy of the kit's LEF with a gate area on every input pin,
# since the kit's own states no antenna values.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/gdr_top/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "gdr_chain"
lef = "build/gdr_chain/views/gdr_chain.lef"
gds = "build/gdr_chain/final.gds"
# Two sign-off configurations judge this partition layout at different clocks,
# so the run whose power and verdict the top takes is named.
report = "build/signoff/gdr_chain/report.json"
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

# The register reset sets the pending flag at once through its asynchronous set.
# A two-flop chain on reg_clk turns the flag into the register domain's reset, a
# two-flop synchronizer brings it into the core domain, and the raw reset only
# masks the AXI ready and valid outputs through gates. No single scheme covers
# all three, so the entry is taken on this reason and tested in the bench.
[[crossing]]
scheme = "other"
from = ["s_axi_aresetn"]
modes = ["func"]
reason = "register reset: pending flag with an asynchronous set, two-flop chain on reg_clk to the register reset, two-flop synchronizer u_pending_sync into core_clk, and a combinational mask on the AXI ready and valid outputs; tested by the bench's resets test"

# The SRAMs' address and mask pins state a 0.04 ns slew limit, which no cell
# in the kit meets. They are held to the SDC's 0.75 ns instead.
[[timing.macro_pin]]
name = ["u_sector*.u_ram.u_low/addr0*", "u_sector*.u_ram.u_low/addr1*", "u_sector*.u_ram.u_low/wmask0*",
        "u_sector*.u_ram.u_high/addr0*", "u_sector*.u_ram.u_high/addr1*", "u_sector*.u_ram.u_high/wmask0*"]
reason = "the typical Liberty view of the SRAM states 0.04 ns on its address and mask pins, which no sky130hd cell can drive; the SDC holds them to 0.75 ns"

# Scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch after the register-clock run of scan chain 0, because in shift the gated register clock and the core clock reach their flops at different times"

# Register data beyond byte 0's low nibble
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every writable register is held in bits 3:0 of byte 0 (Gustine-DR interface, section Registers), so the other data bits and strobes are ignored on writes"

# Responses are OKAY (0) or SLVERR (2) only
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only (Gustine-DR interface, section Registers), whose low response bit is 0 in both"

# The kit's density rules, over the whole die
[decks]
density = true
