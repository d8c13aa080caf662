# A 7 ns source latency, which puts every sink past the insertion limit
set_clock_latency -source 7.0 [get_clocks core_clk]
