# Top, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
# The test mode input opens the divider's clock gate, so the register flops shift on clk_core too.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Every flop shifts: the scan enable and the test mode input are held high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk_core]

# Scan ports, half the shift cycle outside
set_input_delay {*}$outside -max 5000 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 5000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Functional ports keep their functional budgets
set payload_inputs [get_ports {pay*_valid pay*_data* pay*_conn* pay*_first pay*_last pay*_bytes*}]
set_input_delay {*}$outside -max 400 $payload_inputs
set_input_delay {*}$outside -min 0 $payload_inputs
set_output_delay {*}$outside -max 400 [get_ports pay*_ready]
set_output_delay {*}$outside -min 0 [get_ports pay*_ready]

set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp*}]
set axi_outputs [get_ports {m_axi_awvalid m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst*
  m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready}]
set_input_delay {*}$outside -max 550 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 550 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

set_input_delay {*}$outside -max 500 [get_ports cpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cpl_ready]
set_output_delay {*}$outside -max 500 [get_ports {cpl_valid cpl_data* cfg_phase}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_data* cfg_phase}]

set lite_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
  s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
  s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$outside -max 900 $lite_inputs
set_input_delay {*}$outside -min 0 $lite_inputs
set_output_delay {*}$outside -max 900 $lite_outputs
set_output_delay {*}$outside -min 0 $lite_outputs

# Asynchronous resets
# Each reset input only feeds a two-flop synchronizer in rxe_clkrst, so its delay is bounded
# to one core cycle and its hold check, which has no meaning for an asynchronous edge, is dropped.
set reset_inputs [get_ports {rst_core_n rst_cfg_n rst_dma_n}]
set_max_delay -ignore_clock_latency 1000 -from $reset_inputs
set_false_path -hold -from $reset_inputs
