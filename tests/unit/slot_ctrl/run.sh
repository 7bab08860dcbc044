#!/bin/bash
# Directed test of the slot control's parameter reads and read clock gate
# RTL_DIR points at another copy of rtl/ (a mutant), BUILD_DIR at the work folder.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${BUILD_DIR:-$root/build/slot_ctrl/rtl}
mkdir -p "$work"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_slot_ctrl -Mdir "$work" \
  "$rtl"/common/clock_gate_cell.sv "$rtl"/common/clock_gate.sv "$rtl"/common/sram_128x64.sv \
  "$rtl"/macros/fakeram7_128x64.sv "$rtl"/top/top_slot_ctrl.sv \
  "$here/tb_slot_ctrl.sv" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "UNIT FAIL (build)"
  exit 1
}

"$work/Vtb_slot_ctrl" | tee "$work/run.log"
grep -q "^UNIT PASS" "$work/run.log"
