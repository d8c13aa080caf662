kind = "block"
kit = "sky130hd"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
# The larger macro: 5 mW scaled by internal power per access (13.81 against 9.59 in the typical view)
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 7.2

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "reg_clk_out"
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.4]

# Scan shift and stuck-at capture on the core clock pin
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Fitter streams
[[timing.port]]
name = "fit*"
modes = ["func"]
input_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Kept-track stream to the serializer
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 50

# AXI4-Lite on the forwarded register clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Clock, resets, test ports, and every port in shift and capture
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Throughput and latency
[[goal]]
figure = "bench_event_cycles"
max = 225

[[goal]]
figure = "first_kept_latency_over_depth"
value = "bench_max_first_kept_latency - bench_chain_depth"
max = 10

# Outline about 1.5:1 around the larger macro columns, partitions and channels (about 3260 x 2170 um)
[[goal]]
figure = "die_area_um2"
max = 7200000
