# gdr_top stuck-at capture mode

set capture_period 40.0

# capture clock
create_clock -name core_clk -period $capture_period [get_ports clk]

# Hold the design in capture. test_mode opens the register clock gate, so the
# register flops run on core_clk and no register clock exists in this mode,
# and scan_en low lets every scan flop load its data input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold both resets inactive. test_mode already keeps the synchronized resets
# released, so the ports reach only the synchronizers' first stages, the
# pending flag's asynchronous set and the AXI handshake mask. The test
# pattern holds them high through shift and capture.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports s_axi_aresetn]

source [file join [file dirname [info script]] gdr_top_common.sdc]

# every port at 40% of the period
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set port_budget [expr {0.4 * $capture_period}]
set data_inputs [all_inputs -no_clocks]
# reg_clk_out carries core_clk through the open gate here, and is timed as data like every other output.
set data_outputs [all_outputs]
set_input_delay {*}$core_reference -max $port_budget $data_inputs
set_input_delay {*}$core_reference -min 0.0 $data_inputs
set_output_delay {*}$core_reference -max $port_budget $data_outputs
set_output_delay {*}$core_reference -min 0.0 $data_outputs
