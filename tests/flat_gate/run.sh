#!/usr/bin/env bash
# Flat timing of a gated scan flop
set -uo pipefail

data=$(cd "$(dirname "$0")" && pwd)
out=${FLAT_GATE_DIR:-build/checks/flat_gate}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$out"
mkdir -p "$out/flow/gated_pair"
out=$(cd "$out" && pwd)

# Write the clock-gate views
# The view writer and the timing script are those of the current folder, so that a faulty copy runs its own.
echo "Writing clock-gate views to $out/gate_liberty"
python3 flow/gate_liberty.py "$FLOW_HOME/platforms/asap7/lib/NLDM" "$out/gate_liberty" > "$out/gate_liberty.log" 2>&1 || {
  cat "$out/gate_liberty.log"
  echo "FAIL flat gated_pair: no clock-gate views"
  exit 1
}

# Stand the pair in for a routed level
cp "$data/gated_pair.v" "$out/flow/gated_pair/13_final.v"
cp "$data/gated_pair.spef" "$out/flow/gated_pair/13_final.spef"

# Time the pair in shift at FF
echo "Timing the gated pair flat, shift at FF"
FLOW=$out/flow LEVEL=gated_pair MODE=shift CORNER=ff SETTINGS_DIR=$data SDC=$data/gated_pair_shift.sdc \
  GATE_LIB_DIR=$out/gate_liberty OUT=$out timeout 300 sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl \
  > "$out/flat.log" 2>&1
status=$?
grep -E '^(Flat|Loaded|Register|Timing check|PASS|FAIL)' "$out/flat.log"
if [[ $status -ne 0 ]]; then
  grep -q '^FAIL flat' "$out/flat.log" ||
    echo "FAIL flat gated_pair: the session stopped, see $out/flat.log: $(grep -m 1 '^Error' "$out/flat.log")"
elif ! grep -q '^PASS flat gated_pair shift ff$' "$out/flat.log"; then
  echo "FAIL flat gated_pair: no result, see $out/flat.log"
  status=1
fi
exit $status
