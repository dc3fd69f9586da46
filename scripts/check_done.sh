#!/usr/bin/env bash
# Done queue unit testbench

set -uo pipefail

out_dir=${DONE_DIR:-build/checks/done}
bench=tb/rxe_done_tb.sv
sources=(rtl/rxe_pkg.sv rtl/rxe_done.sv)

fail() {
  echo "FAIL check_done: $*"
  exit 1
}

# Check the tools and inputs
for tool in verilator make timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$bench" "${sources[@]}"; do
  [[ -f $file ]] || fail "$file is missing"
done
rm -rf "$out_dir"
mkdir -p "$out_dir"

# Build the bench
echo "Building rxe_done_tb with verilator in $out_dir"
timeout 600 verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
  --top-module rxe_done_tb --Mdir "$out_dir/obj" -o rxe_done_tb "${sources[@]}" "$bench" \
  > "$out_dir/build.log" 2>&1 || {
  tail -n 20 "$out_dir/build.log"
  fail "the bench does not build, see $out_dir/build.log"
}

# Run the directed cases and the random seeds
echo "Running rxe_done_tb $*"
started=$SECONDS
timeout 600 "$out_dir/obj/rxe_done_tb" "$@" 2>&1 | tee "$out_dir/run.log"
status=${PIPESTATUS[0]}
echo "Run took $((SECONDS - started)) s"

# Accept nothing but a PASS verdict from a clean exit without a failed assertion
verdict=$(grep -E '^(PASS|FAIL) ' "$out_dir/run.log" | tail -n 1)
[[ -n $verdict ]] || fail "the bench printed no verdict"
[[ $verdict == PASS* ]] || fail "${verdict#FAIL }"
[[ $status -eq 0 ]] || fail "the bench exited with status $status"
! grep -q -E '^(%Error|\[[0-9]+\] %Error)|Assertion failed' "$out_dir/run.log" || fail "the simulator reported an error"
echo "check_done: $verdict"
