# Chain partition sign-off, release 1.7
# Release 1.5's partition, with its spare cells, as make sp-partition builds
# it, signed off at release 1.2's 75 MHz. Its bench runs release 1.7's sources
# from make deep-sources, in which the partition's RTL is release 1.2's.
include = "signoff/gdr_chain.limits.toml"
design = "build/deep/designs/gdr_chain.json"

[files]
synth = "build/gdr_chain_sp/synth.v"
def = "build/gdr_chain_sp/final.def"
gds = "build/gdr_chain_sp/final.gds"

# Release 1.7 takes release 1.5's partition unchanged: [files] are the files
# that release 1.5's configuration signs off. Sign-off refuses a frozen start
# equal to the final layout, so the table holds it, as release 1.5's own does,
# to the released partition's ports, pins, pin order and outline.
[frozen]
start = "build/gdr_chain/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7's partition is release 1.5's, which drops into the released partition's place"

[[mode]]
name = "func"
sdc = ["constraints/gdr_chain_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gdr_chain_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gdr_chain_capture.sdc"]

# Port budgets of release 1.2, revised once from release 1.2's flat timing (the
# first version gave half the period to each side of the boundary). The named
# ports come before "*", since the first entry that matches a port binds it.
# Release 1.7's flat timing (run deep-9) leaves them as they are: the partition
# pins see the clock about 1.6 ns before the top's registers, as in release
# 1.2, and the paths across the boundary have at least 4.85 ns of setup at ss
# and 0.23 ns of hold at ff.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 45.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "kept_valid"
modes = ["func"]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "kept_last"
modes = ["func"]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "overflow"
modes = ["func"]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [-0.75, 25.0]
output_pct = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# The inputs' minimum is below zero as in func, 0.1 ns of the 40 ns period.
[[timing.port]]
name = "*"
modes = ["capture"]
input_pct = [-0.25, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# The testbench runs the partition inside the top, whose event buffers are these macros
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# The kit's density rules, over the whole die
[decks]
density = true
