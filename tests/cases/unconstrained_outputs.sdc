# Outputs left without a delay

create_clock -name core_clk -period 13.333 [get_ports clk]

# Hold scan_en low, as in func.
set_case_analysis 0 [get_ports scan_en]

set_input_delay -clock core_clk -max 6.667 [get_ports {in_data[*] in_valid in_eoe threshold[*] stall rst_n scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {in_data[*] in_valid in_eoe threshold[*] stall rst_n scan_in[*]}]
