# Padauk-RXE top sign-off

include = "signoff/rxe_top.limits.toml"
design = "designs/rxe_top.json"

# Views of the routed slice; an early run before the slice is routed reads those of its placement
[vars]
slice_views = "build/flow/rxe_slice/hardened"

[files]
synth = "build/flow/rxe_top/1_synth.v"
odb = "build/flow/rxe_top/13_final.odb"
gds = "build/flow/rxe_top/hardened/rxe_top.gds"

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
gds = "build/flow/rxe_slice/hardened/rxe_slice.gds"
report = "build/flow/signoff/rxe_slice/report.json"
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

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "rst_dma_n"]
modes = ["shift"]
reason = "in scan shift the synchronizer flops take their scan input, and the resets are held inactive by the tester"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan, and the chains are stitched by location after global placement"

# Faults of the project's own checks
[[fault]]
patch = "tests/faults/cpl_valid_unreset.patch"
command = "scripts/xreset.sh"
says = "FAIL cpl_valid unknown"
