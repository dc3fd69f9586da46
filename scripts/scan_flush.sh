#!/usr/bin/env bash
# Scan flush of one level

set -uo pipefail

level=${SCAN_LEVEL:-rxe_slice}
netlist=${SCAN_NETLIST:-build/flow/$level/13_final.v}
blocks=${SCAN_BLOCKS:-}
out=${SCAN_DIR:-build/checks/scan_flush/$level}
jobs=${SCAN_JOBS:-2}

fail() {
  echo "FAIL scan flush $level: $1"
  exit 1
}

# Check the inputs
for file in $netlist $blocks; do
  [[ -s $file ]] || fail "no netlist $file"
done
for tool in yosys verilator timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$out"
mkdir -p "$out"

# Count the chain's flops, each block's once for every instance of it
# A flop or latch that is not a scan flop stays out of the chain, so any such cell fails here.
scan_flops() { grep -cE '^ *SDF[HL]x[0-9a-z]*_ASAP7' "$1"; }
other_flops() { grep -cE '^ *(DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7' "$1"; }
length=$(scan_flops "$netlist")
others=$(other_flops "$netlist")
echo "$level: $length scan flops in $netlist"
for block in $blocks; do
  module=$(sed -nE 's/^module +([A-Za-z0-9_]+) *\(.*/\1/p' "$block" | head -n 1)
  [[ -n $module ]] || fail "no module in $block"
  instances=$(grep -cE "^ *$module " "$netlist")
  [[ $instances -gt 0 ]] || fail "$netlist places no $module"
  block_flops=$(scan_flops "$block")
  others=$((others + instances * $(other_flops "$block")))
  echo "$module: $block_flops scan flops in $block, placed $instances times"
  length=$((length + instances * block_flops))
done
[[ $others -eq 0 ]] || fail "$others flops or latches are not scan flops"
[[ $length -gt 0 ]] || fail "no scan flops"
echo "Chain of $length scan flops expected"

# Flatten each level with cells modelled from Liberty
echo "Flattening the netlists into $out/flat.v"
if ! TOP=$level NETLIST=$netlist BLOCK_NETLISTS=$blocks FLAT=$out/flat.v \
     timeout 900 yosys -q -c scripts/scan_flush.tcl > "$out/yosys.log" 2>&1; then
  tail -n 5 "$out/yosys.log"
  fail "yosys stopped, see $out/yosys.log"
fi

# Count the flops that the flat netlist keeps
# Yosys adds a section for the whole hierarchy only when the level places a block.
if grep -q 'design hierarchy' "$out/flat_stat.txt"; then
  counts=$(sed -n '/design hierarchy/,$p' "$out/flat_stat.txt")
else
  counts=$(cat "$out/flat_stat.txt")
fi
kept=$(awk '$2 ~ /^\$_DFF/ { sum += $1 } END { print sum + 0 }' <<< "$counts")
echo "Flat netlist keeps $kept of $length flops"
[[ $kept -eq $length ]] || echo "FAIL: $((length - kept)) scan flops drive no output of the flat netlist"

# Build the bench
# C++ optimization is left off because its compile takes longer than the whole flush runs.
# Verilator's DFG pass is left off too, which saves about a third of its conversion time.
echo "Building the bench with Verilator"
if ! timeout 1800 verilator --binary --timing --timescale 1ns/1ps \
     -Wno-fatal -Wno-lint -Wno-style -fno-dfg -j "$jobs" \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     --Mdir "$out/obj" --top-module rxe_scan_flush_tb -o bench +define+SCAN_TOP="$level" \
     scripts/scan_flush_tb.sv "$out/flat.v" tb/models/*.v > "$out/verilator.log" 2>&1; then
  tail -n 5 "$out/verilator.log"
  fail "the bench did not build, see $out/verilator.log"
fi

# Flush
echo "Flushing"
timeout 900 "$out/obj/bench" +length=$length 2>&1 | tee "$out/flush.log"
status=${PIPESTATUS[0]}
[[ $status -eq 0 ]] || fail "the bench stopped with status $status"
grep -q '^PASS' "$out/flush.log" || fail "no PASS line in $out/flush.log"
[[ $kept -eq $length ]] || fail "the flat netlist lost flops"
echo "PASS scan flush $level: $length flops"
