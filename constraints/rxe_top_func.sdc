# Top, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]

# Register clock, made by the divider's clock gate in rxe_clkrst, which passes every other core edge
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins -hierarchical *u_cfg_gate*/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Scan is off in this mode: the scan enable and the test mode input stay low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Payload streams
set payload_inputs [get_ports {pay*_valid pay*_data* pay*_conn* pay*_first pay*_last pay*_bytes*}]
set_input_delay {*}$core_outside -max 400 $payload_inputs
set_input_delay {*}$core_outside -min 0 $payload_inputs
set_output_delay {*}$core_outside -max 400 [get_ports pay*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pay*_ready]

# AXI4 write master
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp*}]
set axi_outputs [get_ports {m_axi_awvalid m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst*
  m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready}]
set_input_delay {*}$core_outside -max 550 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 550 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Completion stream
set_input_delay {*}$core_outside -max 500 [get_ports cpl_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cpl_ready]
set_output_delay {*}$core_outside -max 500 [get_ports {cpl_valid cpl_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {cpl_valid cpl_data*}]

# Divider phase, with the completion stream's budget
set_output_delay {*}$core_outside -max 500 [get_ports cfg_phase]
set_output_delay {*}$core_outside -min 0 [get_ports cfg_phase]

# AXI4-Lite slave on the register clock
set lite_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
  s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
  s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$cfg_outside -max 900 $lite_inputs
set_input_delay {*}$cfg_outside -min 0 $lite_inputs
set_output_delay {*}$cfg_outside -max 900 $lite_outputs
set_output_delay {*}$cfg_outside -min 0 $lite_outputs

# Register reset mask on the handshake outputs
# handshake_off in rxe_regs is a clk_core flop that changes only on clk_cfg edges or while clk_cfg is stopped,
# so its paths to the five ports get the whole clk_cfg period, counted from the launching core edge. The
# assertion on handshake_off in rxe_regs checks that a core edge with cfg_phase low follows every change.
set handshake_mask [get_cells u_regs/handshake_off*]
set handshake_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
set_multicycle_path -setup -start 2 -from $handshake_mask -to $handshake_outputs
set_multicycle_path -hold -start 1 -from $handshake_mask -to $handshake_outputs

# Scan ports, idle in this mode, with the completion stream's budget
set_input_delay {*}$core_outside -max 500 [get_ports scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out]

# Asynchronous resets
# Each reset input only feeds a two-flop synchronizer in rxe_clkrst, so its delay is bounded
# to one core cycle and its hold check, which has no meaning for an asynchronous edge, is dropped.
set reset_inputs [get_ports {rst_core_n rst_cfg_n rst_dma_n}]
set_max_delay -ignore_clock_latency 1000 -from $reset_inputs
set_false_path -hold -from $reset_inputs
