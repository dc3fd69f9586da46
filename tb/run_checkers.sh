#!/usr/bin/env bash
# White-box checker runs

set -uo pipefail

out_dir=${CHECKERS_DIR:-build/checks/checkers}
rtl_dir=${CHECKERS_RTL:-rtl}
jobs=${THREADS:-2}
checkers=tb/rxe_tb_checks.sv
models=(tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v
        tb/models/fakeram7_2048x39.v tb/models/ICGx1_ASAP7_75t_R.v)

fail() {
  echo "FAIL run_checkers: $*"
  exit 1
}

# Check the tools and inputs
for tool in verilator make python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$checkers" "${models[@]}" designs/rxe_slice.json designs/rxe_top.json; do
  [[ -f $file ]] || fail "$file is missing"
done
rm -rf "$out_dir"
mkdir -p "$out_dir"

runs=0
failures=0
for level in rxe_slice rxe_top; do
  # Read the level's RTL, bench and runs from its design file
  listing=$(python3 - "designs/$level.json" "$rtl_dir" << 'EOF'
import json, pathlib, sys
design = json.load(open(sys.argv[1]))
rtl = [str(pathlib.Path(sys.argv[2]) / pathlib.Path(name).name) for name in design["files"]]
print(design["bench"]["top"])
print(" ".join(rtl))
print(" ".join(design["bench"]["files"]))
for plusargs in design["bench"]["plusargs"]:
    print(plusargs)
EOF
  ) || fail "cannot read designs/$level.json"
  mapfile -t lines <<< "$listing"
  top=${lines[0]}
  read -r -a rtl_files <<< "${lines[1]}"
  read -r -a bench_files <<< "${lines[2]}"
  for file in "${rtl_files[@]}" "${bench_files[@]}"; do
    [[ -f $file ]] || fail "$file is missing"
  done

  # Build the bench with the checkers bound into the design
  echo "Building $top with the checkers in $out_dir/$level"
  mkdir -p "$out_dir/$level"
  timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --build-jobs "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module "$top" --Mdir "$out_dir/$level/obj" -o bench \
    "${rtl_files[@]}" "${models[@]}" "${bench_files[@]}" "$checkers" > "$out_dir/$level/build.log" 2>&1 || {
    tail -n 20 "$out_dir/$level/build.log"
    fail "$top does not build, see $out_dir/$level/build.log"
  }

  # Run every run of the bench and accept only a clean BENCH PASS
  for plusargs in "${lines[@]:3}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log="$out_dir/$level/$name.log"
    read -r -a arguments <<< "$plusargs"
    timeout 300 "$out_dir/$level/obj/bench" "${arguments[@]}" +period_ns=1.0 > "$log" 2>&1
    status=$?
    runs=$((runs + 1))
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    problem=$(grep -m 1 -E '%Error|Assertion failed' "$log")
    if [[ $status -eq 0 && $verdict == "BENCH PASS" && -z $problem ]]; then
      echo "PASS $level $name"
    else
      failures=$((failures + 1))
      echo "FAIL $level $name: status $status, ${verdict:-no verdict}${problem:+, $problem}"
    fi
  done
done

echo "run_checkers: $((runs - failures)) of $runs runs pass"
[[ $failures -eq 0 ]] || fail "$failures runs failed"
