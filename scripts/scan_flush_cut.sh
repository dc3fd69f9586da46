#!/usr/bin/env bash
# Scan chain cut in a netlist copy

set -uo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: $0 NETLIST COPY"
  exit 2
fi
netlist=$1
copy=$2

# Leave the scan input of the middle scan flop unconnected
flops=$(grep -cE '^ *SDF[HL]x[0-9a-z]*_ASAP7' "$netlist")
if [[ $flops -lt 2 ]]; then
  echo "FAIL: $netlist holds $flops scan flops"
  exit 1
fi
mkdir -p "$(dirname "$copy")"
awk -v target=$((flops / 2)) '
  /^ *SDF[HL]x[0-9a-z]*_ASAP7/ {
    count++
    if (count == target) {
      name = $2
      pending = 1
    }
  }
  pending && /\.SI\(/ {
    pending = !sub(/\.SI\([^)]*\)/, ".SI()")
    if (!pending) {
      print "Cut the scan input of " name > "/dev/stderr"
    }
  }
  { print }
' "$netlist" > "$copy" 2> "$copy.cut"
cat "$copy.cut"
grep -q '^Cut' "$copy.cut" || { echo "FAIL: no scan input cut in $copy"; exit 1; }
