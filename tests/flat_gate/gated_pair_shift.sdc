# Gated pair, scan shift mode

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan enable high, as the top's shift constraints do
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock clk -max 5000 [get_ports {enable scan_in}]
set_input_delay -clock clk -min 50 [get_ports {enable scan_in}]
set_output_delay -clock clk -max 5000 [get_ports scan_out]
set_output_delay -clock clk -min 0 [get_ports scan_out]
