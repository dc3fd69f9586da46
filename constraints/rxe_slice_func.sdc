# Slice, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Scan is off in this mode: the scan enable and the test mode input stay low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets at the slice boundary, outside share of the cycle
set outside [at_mean_arrival clk_core]
set slice_inputs [get_ports {rst_core_n ctx_rsp_valid ctx_rsp_data* hw_skid_level* cfg_enable scan_in}]
set slice_outputs [get_ports {pay_ready ctx_req_valid ctx_req_tag* hw_valid hw_data* hw_strb*
  hw_page* hw_word* hw_end done_valid done_tag* done_status* done_last done_success esc_valid scan_out}]
set_input_delay {*}$outside -max 550 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 600 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# The payload's wires cross a slice to the farthest slice's pins, so the top keeps 50 ps more
set payload_inputs [get_ports {pay_valid pay_data* pay_conn* pay_first pay_last pay_bytes*}]
set_input_delay {*}$outside -max 600 $payload_inputs
set_input_delay {*}$outside -min 0 $payload_inputs
