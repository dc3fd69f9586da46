#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail

out=build/ci
threads=${THREADS:-4}
rm -rf "$out"
mkdir -p "$out/results"

# Run one step, keep its log and write its result
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "ci: $name started"
  if "$@" > "$out/$name.log" 2>&1; then
    echo pass > "$out/results/$name"
    echo "ci: $name passed in $((SECONDS - started)) s"
  else
    echo fail > "$out/results/$name"
    echo "ci: $name FAILED in $((SECONDS - started)) s; last lines of $out/$name.log:"
    tail -n 30 "$out/$name.log" | sed 's/^/    /'
  fi
}

# Accept the verdicts that leave nothing failing outside the pending lists
verdict() {
  tail -n 1 "$1" | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'
}

signoff_function() {
  local level=$1
  signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage \
    --out "$out/${level}_function" -j "$threads" | tee "$out/${level}_function.txt"
  verdict "$out/${level}_function.txt"
}

signoff_early() {
  local level=$1 database=$2
  shift 2
  signoff run "signoff/$level.toml" --early "$database" --out "$out/${level}_early" -j "$threads" "$@" \
    | tee "$out/${level}_early.txt"
  verdict "$out/${level}_early.txt"
}

# Check the model and both levels' function while the slice is placed
(
  step model python3 -m pytest -q model
  step slice_function signoff_function rxe_slice
  step top_function signoff_function rxe_top
) &
function_checks=$!

# Place the slice, synthesize the top and hold both to their constraints
step slice_flow make slice THREADS="$threads"
step top_synthesis make top-synth THREADS="$threads"
step slice_early signoff_early rxe_slice build/flow/rxe_slice/5_place.odb
step top_early signoff_early rxe_top build/flow/rxe_top/1_synth.v -D slice_views=build/flow/rxe_slice
step floorplan make check-floorplan
step xreset make check-xreset
step done make check-done
step checkers make check-checkers
step faults make check-faults
step sta_corners make check-sta-corners
step flat_gate make check-flat-gate
step gate_liberty python3 flow/gate_liberty.py "$FLOW_HOME/platforms/asap7/lib/NLDM" "$out/gate_liberty"
wait "$function_checks"

# Summarize
passed=$(grep -l pass "$out"/results/* | wc -l)
failed=$(grep -l fail "$out"/results/* | wc -l)
for result in "$out"/results/*; do
  echo "ci: $(basename "$result") $(cat "$result")"
done
echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
