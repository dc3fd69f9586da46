# Divider case, shift mode

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_propagated_clock [all_clocks]

set_case_analysis 1 [get_ports test_mode]
set_input_delay -clock clk_core 0 [get_ports din]
set_output_delay -clock clk_core 0 [get_ports {dout cfg_out}]
