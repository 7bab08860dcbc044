#!/usr/bin/env bash
# Workload run of the top with the lane built at 8 taps
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
work="$root/build/taps8"

rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"

lane="$work/rtl/lane/umnak_lane.sv"
sed -i -E 's/(parameter[[:space:]]+int[[:space:]]+TAPS[[:space:]]*=[[:space:]]*)[0-9]+/\18/' "$lane"
if ! grep -Eq 'parameter[[:space:]]+int[[:space:]]+TAPS[[:space:]]*=[[:space:]]*8\b' "$lane"; then
  echo "run_taps8: no TAPS default found in $lane" >&2
  exit 1
fi

cd "$work"
verilator --binary --timing --timescale 1ns/1fs -j 3 -Wno-fatal --top-module umnak_tb \
  rtl/common/*.sv rtl/macros/*.sv rtl/lane/*.sv rtl/top/*.sv \
  "$root/tb/axis_source.sv" "$root/tb/axil_master.sv" "$root/tb/umnak_tb.sv" \
  -o umnak_tb > build.log 2>&1 || { tail -20 build.log >&2; exit 1; }

# The bench reads its case from the project root
cd "$root"
"$work/obj_dir/umnak_tb" +test=workload +case=workload_taps8 +period_ns=0.9042 | tee "$work/run.log"

verdict="$(grep -v '^- ' "$work/run.log" | tail -n 1)"
if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$work/run.log"; then
  echo "run_taps8: the workload run at 8 taps failed" >&2
  exit 1
fi
if ! grep -qx "FIGURE sample_cycles 9" "$work/run.log"; then
  echo "run_taps8: no sample every 9 cycles at 8 taps" >&2
  exit 1
fi
echo "run_taps8: pass"
