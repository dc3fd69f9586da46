#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail

out_dir=${XRESET_DIR:-build/checks/xreset}
design=designs/rxe_top.json
bench=tb/rxe_xreset_tb.sv
models=(tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v
        tb/models/fakeram7_2048x39.v tb/models/ICGx1_ASAP7_75t_R.v)

fail() {
  echo "FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in yosys iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$design" "$bench" "${models[@]}"; do
  [[ -f $file ]] || fail "$file is missing"
done
mkdir -p "$out_dir"

# Read the top's file list
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
  fail "cannot read the file list of $design"
for file in $files; do
  [[ -f $file ]] || fail "$file from $design is missing"
done

# Map bitwise muxes bit by bit, so that an unknown select keeps the bits on which both inputs agree
cat > "$out_dir/bwmux_bits.v" << 'EOF'
(* techmap_celltype = "$bwmux" *)
module bwmux_bits (A, B, S, Y);
  parameter WIDTH = 1;
  input [WIDTH-1:0] A, B, S;
  output [WIDTH-1:0] Y;
  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bits
      assign Y[i] = S[i] ? B[i] : A[i];
    end
  endgenerate
endmodule
EOF

# Elaborate the RTL into plain Verilog, with the kit SRAMs and clock gate left as instances
# Only proc runs, so that no optimization resolves an unknown that the RTL would keep.
# Initial values are dropped, because no flop of the chip starts from a known value.
echo "Elaborating rxe_top with yosys"
started=$SECONDS
timeout 900 yosys -q -l "$out_dir/yosys.log" -p "
  read_verilog -lib ${models[*]}
  read_slang --keep-hierarchy --ignore-assertions --top rxe_top $files
  setattr -unset init
  hierarchy -check -top rxe_top
  proc
  techmap -map $out_dir/bwmux_bits.v t:\\\$bwmux
  write_verilog -noattr $out_dir/rxe_top_plain.v
" > /dev/null || fail "yosys could not elaborate rxe_top, see $out_dir/yosys.log"
echo "Wrote $out_dir/rxe_top_plain.v in $((SECONDS - started)) s"

# Compile the bench with the kit models
echo "Compiling the bench with iverilog"
timeout 600 iverilog -g2012 -s rxe_xreset_tb -o "$out_dir/xreset.vvp" \
  "$bench" "$out_dir/rxe_top_plain.v" "${models[@]}" > "$out_dir/iverilog.log" 2>&1 ||
  { cat "$out_dir/iverilog.log"; fail "iverilog could not compile the bench"; }

# Simulate from unknown state
echo "Simulating"
started=$SECONDS
status=0
timeout 1200 vvp -n "$out_dir/xreset.vvp" > "$out_dir/sim.log" 2>&1 || status=$?
cat "$out_dir/sim.log"
[[ $status -eq 0 ]] || fail "vvp stopped with status $status"
echo "Simulated in $((SECONDS - started)) s"

# Pass only on the bench's own verdict
verdict=$(grep -E '^(PASS|FAIL): ' "$out_dir/sim.log" | tail -n 1) || true
[[ $verdict == PASS:* ]] || fail "the bench did not pass"
