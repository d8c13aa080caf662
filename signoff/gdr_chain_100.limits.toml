kind = "block"
kit = "sky130hd"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# Functional clock of the 100 MHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

# Scan shift and stuck-at capture
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# The outline of the 75 MHz grade (383.64 x 1150.56 um, 1:3 at 50% utilization)
[[goal]]
figure = "die_area_um2"
max = 446000
