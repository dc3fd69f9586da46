# Padauk-RXE slice sign-off, stepping A1

include = "signoff/rxe_slice.limits.toml"
design = "build/flow/rxe_slice_a1/design.json"

# A1's netlist, the changed RTL synthesized again beside A0's synthesis of the unchanged units
[files]
synth = "build/flow/rxe_slice_a1/1_synth_merged.v"
odb = "build/flow/rxe_slice_a1/13_final.odb"
gds = "build/flow/rxe_slice_a1/hardened/rxe_slice.gds"

# Metal-only change on A0's routed slice
[frozen]
start = "build/flow/rxe_slice/13_final.odb"
keep = ["placement", "base_layers"]

[[mode]]
name = "func"
sdc = ["constraints/rxe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan ports in shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# First boundary budget, outside share of the cycle
[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The payload keeps 50 ps more outside, for the wires to the farthest slice
[[timing.port]]
name = ["pay_valid", "pay_data*", "pay_conn*", "pay_first", "pay_last", "pay_bytes*"]
input_ns = [0.0, 0.6]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan, and the chain is stitched by location after global placement"

# Inputs that the slice's logic never reads
[[allow]]
what = "unread_input"
names = ["pay_bytes"]
reason = "the parser finds each word's data bytes from the PDU header (PDO, DATAL), so the stream's valid-byte count is not needed"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no clock gate or test mux, and it keeps the port because every level declares the same scan ports"
