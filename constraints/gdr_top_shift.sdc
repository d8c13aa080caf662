# gdr_top scan shift mode

set shift_period 40.0

# shift clock
create_clock -name core_clk -period $shift_period [get_ports clk]

# Hold the design in shift. test_mode opens the register clock gate, so the
# register flops run on core_clk and no register clock exists in this mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] gdr_top_common.sdc]

# every port at 40% of the period
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set port_budget [expr {0.4 * $shift_period}]
set data_inputs [all_inputs -no_clocks]
# reg_clk_out carries core_clk through the open gate here, and is timed as data like every other output.
set data_outputs [all_outputs]
set_input_delay {*}$core_reference -max $port_budget $data_inputs
set_input_delay {*}$core_reference -min 0.0 $data_inputs
set_output_delay {*}$core_reference -max $port_budget $data_outputs
set_output_delay {*}$core_reference -min 0.0 $data_outputs

# rst_n is asynchronous and enters a two-flop synchronizer, so its hold check
# means nothing. Bound it to one shift period instead.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $shift_period
set_false_path -hold -from [get_ports rst_n]

# s_axi_aresetn is asynchronous and masks the AXI outputs at once, so it gets
# no hold check. The bound is its port budget plus one shift period, because
# the port keeps its input delay, which counts from the mean register arrival.
set_max_delay -ignore_clock_latency -from [get_ports s_axi_aresetn] [expr {$port_budget + $shift_period}]
set_false_path -hold -from [get_ports s_axi_aresetn]
