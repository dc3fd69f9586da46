# Padauk-RXE slice sign-off

include = "signoff/rxe_slice.limits.toml"
design = "designs/rxe_slice.json"

[files]
synth = "build/flow/rxe_slice/1_synth.v"
odb = "build/flow/rxe_slice/13_final.odb"
gds = "build/flow/rxe_slice/hardened/rxe_slice.gds"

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

# Faults of the project's own checks
[[fault]]
patch = "tests/faults/payload_pins_west.patch"
build = "make build/flow/rxe_slice/3_scan.odb"
command = "openroad -python -threads 2 scripts/check_floorplan.py build/flow/rxe_slice/3_scan.odb"
says = "pins not on the east edge"

[[fault]]
patch = "tests/faults/vss_pattern.patch"
build = "make build/flow/rxe_slice/4_pdn.odb"
command = "make check-supply SUPPLY_DB=build/flow/rxe_slice/4_pdn.odb"
says = "Supply check FAIL"

[[fault]]
patch = "tests/faults/final_slvt_swap.patch"
build = "LEVEL=rxe_slice TOP=rxe_slice OUT_DIR=build/flow/rxe_slice BLOCK_DIR=build/flow openroad -exit -no_init -threads 2 flow/finish.tcl"
needs = ["build/flow/rxe_slice/12_repair.odb"]
command = "openroad -python -threads 2 scripts/check_final.py --only slvt build/flow/rxe_slice/13_final.odb"
says = "FAIL SLVT share"

[[fault]]
patch = "tests/faults/final_spares_removed.patch"
build = "LEVEL=rxe_slice TOP=rxe_slice OUT_DIR=build/flow/rxe_slice BLOCK_DIR=build/flow openroad -exit -no_init -threads 2 flow/finish.tcl"
needs = ["build/flow/rxe_slice/12_repair.odb"]
command = "openroad -python -threads 2 scripts/check_final.py --only spares build/flow/rxe_slice/13_final.odb"
says = "FAIL spare share"

[[fault]]
patch = "tests/faults/final_spare_flops_unclocked.patch"
build = "LEVEL=rxe_slice TOP=rxe_slice OUT_DIR=build/flow/rxe_slice BLOCK_DIR=build/flow openroad -exit -no_init -threads 2 flow/finish.tcl"
needs = ["build/flow/rxe_slice/12_repair.odb"]
command = "openroad -python -threads 2 scripts/check_final.py --only spares build/flow/rxe_slice/13_final.odb"
says = "FAIL spare flops"

[[fault]]
patch = "tests/faults/final_spares_oversized.patch"
build = "LEVEL=rxe_slice TOP=rxe_slice OUT_DIR=build/flow/rxe_slice BLOCK_DIR=build/flow openroad -python -threads 2 flow/spares.py && LEVEL=rxe_slice TOP=rxe_slice OUT_DIR=build/flow/rxe_slice BLOCK_DIR=build/flow openroad -python -threads 2 flow/stitch.py"
needs = ["build/flow/rxe_slice/5_place.odb", "build/flow/rxe_slice/8_stitch.odb", "build/flow/rxe_slice/13_final.odb"]
command = "openroad -python -threads 2 scripts/check_final.py --only floorplan build/flow/rxe_slice/13_final.odb"
says = "FAIL utilization"

[[fault]]
patch = "tests/faults/flat_slice_rvt.patch"
build = "LEVEL=rxe_slice TOP=rxe_slice OUT_DIR=build/flow/rxe_slice BLOCK_DIR=build/flow openroad -exit -no_init -threads 2 flow/finish.tcl"
needs = ["build/flow/rxe_slice/12_repair.odb"]
command = "make check-flat FLAT_LEVEL=rxe_slice FLAT_MODES=func FLAT_CORNERS=ss"
says = "FAIL flat rxe_slice func ss"

[[fault]]
patch = "tests/faults/final_scan_link_cut.patch"
build = "LEVEL=rxe_slice TOP=rxe_slice OUT_DIR=build/flow/rxe_slice BLOCK_DIR=build/flow openroad -exit -no_init -threads 2 flow/finish.tcl"
needs = ["build/flow/rxe_slice/12_repair.odb"]
command = "make scan-flush"
says = "bits wrong through a chain"
