kind = "block"
kit = "sky130hd"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# 5 mW per SRAM at 75 MHz (estimate), scaled with the access rate to 100 MHz
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.7

# Functional clocks of the 100 MHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "reg_clk_out"
modes = ["func"]
period_ns = 20.0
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

# The outline of the 75 MHz grade, so that the 100 MHz grade drops into the same place (2849.70 x 1898.56 um)
[[goal]]
figure = "die_area_um2"
max = 5465000
