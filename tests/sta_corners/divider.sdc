# Divider case, functional mode

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} [get_pins u_cfg_gate/GCLK]
set_propagated_clock [all_clocks]

set_input_delay -clock clk_core 0 [get_ports {din test_mode}]
set_output_delay -clock clk_core 0 [get_ports {dout cfg_out}]

set_case_analysis 0 [get_ports test_mode]
