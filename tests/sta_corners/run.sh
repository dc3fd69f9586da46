#!/bin/bash
# Two-corner timing of a divided clock
# Times one small netlist with each corner alone, with both corners loaded, and with modes
# and scenes, and compares the summaries with expected.txt. The expected lines hold the
# timer's present figures, the wrong ones included, so that a change in the timer shows.
set -e
cd "$(dirname "$0")"
out=${OUT:-/tmp/sta_corners}
mkdir -p "$out"
for corners in ff ss ss,ff; do
  echo "Running define_corners $corners"
  CORNERS=$corners openroad -no_init -exit corners.tcl > "$out/corners_${corners/,/_}.log" 2>&1
done
for layout in shared percorner; do
  echo "Running scenes, layout $layout"
  LAYOUT=$layout openroad -no_init -exit scenes.tcl > "$out/scenes_$layout.log" 2>&1
done
if grep -h SUMMARY "$out"/corners_ff.log "$out"/corners_ss.log "$out"/corners_ss_ff.log \
     "$out"/scenes_percorner.log "$out"/scenes_shared.log | diff - expected.txt; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
  exit 1
fi
