#!/bin/bash
# Directed test of the top over a stand-in lane
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/top/unit}
mkdir -p "$work"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top -Mdir "$work" \
  "$root"/rtl/common/*.sv "$root"/rtl/macros/*.sv "$root"/rtl/top/*.sv \
  "$here/umnak_lane.sv" "$here/tb_top.sv" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "UNIT FAIL (build)"
  exit 1
}

"$work/Vtb_top" | tee "$work/run.log"
grep -q "^UNIT PASS" "$work/run.log"
