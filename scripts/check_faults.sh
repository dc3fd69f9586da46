#!/usr/bin/env bash
# Deliberate faults in the project's own checks

set -uo pipefail

root=$(pwd)
work=build/checks/faults
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
openroad_python="openroad -python -threads 2"
passed=0
failed=0

result() {
  echo "$1 $2: $3"
  if [[ $1 == PASS ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Copy the sources that the checks read and plant one fault in the copy
plant() {
  local name=$1 patch=$2
  rm -rf "$work/$name"
  mkdir -p "$work/$name/tree"
  cp -r rtl tb designs flow constraints scripts signoff "$work/$name/tree/"
  patch -d "$work/$name/tree" -p1 --batch --forward < "$patch" > "$work/$name/patch.log" 2>&1
}

# Check that every planted fault still applies to the current sources
# The faults that sign-off plants on built layouts are not run here, and a stale one showed
# only at sign-off.
for patch in tests/faults/*.patch; do
  if patch -p1 --dry-run --batch --forward < "$patch" > /dev/null 2>&1; then
    result PASS "applies $(basename "$patch" .patch)" "the patch applies"
  else
    result FAIL "applies $(basename "$patch" .patch)" "the patch does not apply to the current sources"
  fi
done

# Run a check on the faulty copy and expect it to fail with its message
expect_failure() {
  local name=$1 says=$2 status=$3
  local log=$work/$name/check.log
  if [[ $status -eq 0 ]]; then
    result FAIL "$name" "the check passed on the faulty copy, see $log"
  elif ! grep -q -F -- "$says" "$log"; then
    result FAIL "$name" "the check failed without saying '$says', see $log"
  else
    result PASS "$name" "failed as expected: $(grep -m 1 -F -- "$says" "$log")"
  fi
}

# Payload pins on the slice's west edge
name=payload_pins_west
echo "Planting $name"
if plant $name tests/faults/$name.patch; then
  out=$root/$work/$name/rxe_slice
  mkdir -p "$out"
  synth=build/flow/rxe_slice/1_synth.odb
  if [[ ! -f $synth ]]; then
    result FAIL $name "$synth is missing, run make slice-synth first"
  else
    ln -sf "$root/$synth" "$out/1_synth.odb"
    echo "Floorplanning the faulty slice in $work/$name"
    (
      cd "$work/$name/tree" &&
      LEVEL=rxe_slice OUT_DIR=$out timeout 900 $openroad_python flow/floorplan/rxe_slice.py &&
      LEVEL=rxe_slice OUT_DIR=$out timeout 900 $openroad_python flow/scan.py &&
      timeout 600 $openroad_python scripts/check_floorplan.py "$out/3_scan.odb"
    ) > "$work/$name/check.log" 2>&1
    expect_failure $name "pins not on the east edge" $?
  fi
else
  result FAIL $name "the patch does not apply, see $work/$name/patch.log"
fi

# Run a script of the copied tree on a faulty copy and expect it to fail with its message
# Arguments: fault name, expected message, the variable that names the script's output
# folder, that folder's name under the fault's work folder, and the script.
tree_fault() {
  local name=$1 says=$2 variable=$3 folder=$4 script=$5
  echo "Planting $name"
  if plant $name tests/faults/$name.patch; then
    echo "Running $script on the faulty copy in $work/$name"
    (
      cd "$work/$name/tree" &&
      env "$variable=$root/$work/$name/$folder" "$script"
    ) > "$work/$name/check.log" 2>&1
    expect_failure $name "$says" $?
  else
    result FAIL $name "the patch does not apply, see $work/$name/patch.log"
  fi
}

# Completion valid without its reset, seen in the window after the release
tree_fault cpl_valid_unreset "FAIL cpl_valid unknown 400 cycles after the release" XRESET_DIR xreset scripts/xreset.sh

# Register handshake outputs without their reset mask, seen at the end of the reset
tree_fault handshake_unmasked "FAIL s_axil_awready unknown at the end of the reset" XRESET_DIR xreset scripts/xreset.sh

# Ground pins left off their net
name=vss_pattern
echo "Planting $name"
if plant $name tests/faults/$name.patch; then
  out=$root/$work/$name/rxe_slice
  mkdir -p "$out"
  scan=build/flow/rxe_slice/3_scan.odb
  if [[ ! -f $scan ]]; then
    result FAIL $name "$scan is missing, run make slice first"
  else
    ln -sf "$root/$scan" "$out/3_scan.odb"
    echo "Building the faulty slice grid in $work/$name"
    (
      cd "$work/$name/tree" &&
      LEVEL=rxe_slice OUT_DIR=$out timeout 900 openroad -exit -no_init -threads 2 flow/pdn.tcl &&
      DB=$out/4_pdn.odb timeout 600 openroad -exit -no_init -threads 2 flow/supply.tcl
    ) > "$work/$name/check.log" 2>&1
    expect_failure $name "Supply check FAIL" $?
  fi
else
  result FAIL $name "the patch does not apply, see $work/$name/patch.log"
fi

# Done queue released by its answered beat count
tree_fault done_settle_by_count "answered but not released" DONE_DIR done scripts/check_done.sh

# Aligner flag set in every cycle, seen only by the white-box checkers
tree_fault aligner_second_always "second_seen is 1, expected 0" CHECKERS_DIR checkers tb/run_checkers.sh

# Flat timing with the kit's clock-gate views, seen on the gated pair in shift
tree_fault flat_gate_kit_views "FAIL flat gated_pair shift ff: 2 register data pins without a setup check" \
  FLAT_GATE_DIR flat_gate "$root/tests/flat_gate/run.sh"

# Flat timing without the mode's constraints, seen as registers without a clock
tree_fault flat_constraints_unread "FAIL flat gated_pair shift ff: 2 register clock pins without a clock" \
  FLAT_GATE_DIR flat_gate "$root/tests/flat_gate/run.sh"

echo "faults: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
