# Padauk-RXE top sign-off, stepping A1

include = "signoff/rxe_top.limits.toml"
design = "build/flow/rxe_top_a1/design.json"

# Views of the routed A1 slice
[vars]
slice_views = "build/flow/rxe_slice_a1/hardened"

# A1's netlist, the changed RTL synthesized again beside A0's synthesis of the unchanged units
[files]
synth = "build/flow/rxe_top_a1/1_synth_merged.v"
odb = "build/flow/rxe_top_a1/13_final.odb"
gds = "build/flow/rxe_top_a1/hardened/rxe_top.gds"

# Metal-only change on A0's routed top
[frozen]
start = "build/flow/rxe_top/13_final.odb"
keep = ["placement", "base_layers"]

[[mode]]
name = "func"
sdc = ["constraints/rxe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rxe_slice"
lef = "$slice_views/rxe_slice.lef"
gds = "build/flow/rxe_slice_a1/hardened/rxe_slice.gds"
report = "build/flow/signoff/rxe_slice_a1/report.json"
lib = { slow = "$slice_views/rxe_slice_ss.lib", typical = "$slice_views/rxe_slice_tt.lib", fast = "$slice_views/rxe_slice_ff.lib" }

# Divider phase, and the scan ports while idle, with the completion stream's budget
[[timing.port]]
name = ["cfg_phase", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Functional ports keep their functional budgets in scan shift
[[timing.port]]
name = "pay*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["cpl_*", "cfg_phase"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_dma_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by a two-flop synchronizer in rxe_clkrst"

# Outputs that the interface fixes, and inputs that it leaves unread
[[allow]]
what = "constant_output"
names = ["cpl_data[15]", "cpl_data[16]", "cpl_data[17]", "cpl_data[18]", "cpl_data[19]", "cpl_data[20]", "cpl_data[21]", "cpl_data[22]", "cpl_data[23]", "cpl_data[24]", "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]", "cpl_data[32]", "cpl_data[33]", "cpl_data[34]", "cpl_data[35]", "cpl_data[36]", "cpl_data[37]", "cpl_data[38]", "cpl_data[39]", "cpl_data[40]", "cpl_data[41]", "cpl_data[42]", "cpl_data[43]", "cpl_data[44]", "cpl_data[45]", "cpl_data[46]", "cpl_data[47]", "cpl_data[48]", "cpl_data[49]", "cpl_data[50]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]"]
reason = "completion entry bits 63:16 are reserved and 0, and the status codes in bits 15:12 reach 7 at most, so bit 15 is 0"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awlen[1]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_awsize", "m_axi_awburst"]
reason = "bursts start on 64-byte boundaries, hold at most SKID_DEPTH (2) beats of 64 bytes, and are always INCR"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "the register slave answers OKAY to every access, an unmapped address included"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]"]
reason = "SLVERR and DECERR both fail the write, so bit 1 alone tells an error from OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32 bits wide at byte addresses, so the two low address bits select nothing"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice0/scan_in" = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan, and the chains are stitched by location after global placement, so the top's flops now stand between scan_in and slice 0's scan input, which the slice reads only in shift"
