#!/bin/bash
# Directed test of the top over a stand-in lane: run.sh [RTL_DIR]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
work=${BUILD_DIR:-$root/build/unit_top/rtl}
threads=${UNIT_TOP_THREADS:-2}
mkdir -p "$work"

# The kit's clock gate cell comes from its model in rtl/common.
timeout 600 verilator --binary --timing -j "$threads" --timescale 1ps/1ps \
  -Wno-fatal -Wno-lint -Wno-style --top-module tb_top -Mdir "$work" \
  "$rtl"/common/*.sv "$rtl"/macros/*.sv "$rtl"/top/*.sv \
  "$here/umnak_lane.sv" "$here/tb_top.sv" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "UNIT FAIL (build)"
  exit 1
}

status=0
timeout 300 "$work/Vtb_top" > "$work/run.log" 2>&1 || status=$?
grep -v '^- ' "$work/run.log" | tail -40
if [ "$status" -ne 0 ] || ! grep -q '^UNIT PASS' "$work/run.log"; then
  grep -q '^UNIT FAIL' "$work/run.log" || echo "UNIT FAIL (run ended with status $status, see $work/run.log)"
  exit 1
fi
