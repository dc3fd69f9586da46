#!/usr/bin/env bash
# Shared context bank run of the top bench

set -uo pipefail

out_dir=${BANK_RATE_DIR:-build/bank_rate}
jobs=${THREADS:-4}
models=(tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v
        tb/models/fakeram7_2048x39.v tb/models/ICGx1_ASAP7_75t_R.v)

fail() {
  echo "FAIL bank_rate: $*"
  exit 1
}

# Check the tools and the case
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[[ -f tests/cases/bank_rate/meta.hex ]] || fail "tests/cases/bank_rate is missing, run model/gen_cases.py bank_rate"

# Read the top's RTL and bench from its design file
listing=$(python3 -c 'import json, sys
design = json.load(open("designs/rxe_top.json"))
print(design["bench"]["top"])
print(" ".join(design["files"] + design["bench"]["files"]))') || fail "cannot read designs/rxe_top.json"
mapfile -t lines <<< "$listing"
top=${lines[0]}
read -r -a files <<< "${lines[1]}"

# Build the bench as the sign-off bench check does
rm -rf "$out_dir"
mkdir -p "$out_dir"
echo "Building $top in $out_dir"
timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs "$jobs" --top-module "$top" --Mdir "$out_dir/obj" -o bench \
  "${files[@]}" "${models[@]}" > "$out_dir/build.log" 2>&1 || {
  tail -n 20 "$out_dir/build.log"
  fail "$top does not build, see $out_dir/build.log"
}

# Run the case and print each slice's pace
echo "Running +test=bank_rate"
timeout 600 "$out_dir/obj/bench" +test=bank_rate +period_ns=1.0 > "$out_dir/run.log" 2>&1
status=$?
grep -E '^slice [0-3], round|^FIGURE|errors \(bench' "$out_dir/run.log"
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out_dir/run.log" | tail -n 1)
problem=$(grep -m 1 -E '%Error|Assertion failed' "$out_dir/run.log")
if [[ $status -eq 0 && $verdict == "BENCH PASS" && -z $problem ]]; then
  echo "PASS bank_rate"
else
  echo "FAIL bank_rate: status $status, ${verdict:-no verdict}${problem:+, $problem}"
  exit 1
fi
