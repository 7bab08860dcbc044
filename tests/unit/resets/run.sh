#!/bin/bash
# Directed test of the top's resets: run.sh [RTL_DIR]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
work=${BUILD_DIR:-$root/build/resets/rtl}
threads=${RESETS_THREADS:-4}
mkdir -p "$work"

# The stand-in lane comes from the top's unit test, and the kit's clock gate
# cell from its model in rtl/common.
sources=("$rtl"/common/*.sv "$rtl"/macros/*.sv "$rtl"/top/*.sv "$here/../top/umnak_lane.sv" "$here"/tb_*.sv)

status=0
for level in top fifo; do
  model="$work/$level"
  if [ "$level" = fifo ]; then
    fifo=1
    parts="fifo_reset_order"
  else
    fifo=0
    parts="reset_gate axil_reset_split"
  fi

  if ! timeout 600 verilator --binary --timing -j "$threads" --timescale 1ps/1ps \
      -Wno-fatal -Wno-lint -Wno-style --top-module tb_resets -GFIFO=$fifo -Mdir "$model" \
      "${sources[@]}" > "$model.build.log" 2>&1; then
    tail -20 "$model.build.log"
    echo "UNIT FAIL (build of the $level model, see $model.build.log)"
    exit 1
  fi

  run_status=0
  timeout 300 "$model/Vtb_resets" > "$model.run.log" 2>&1 || run_status=$?
  grep -v '^- ' "$model.run.log" || true
  if [ "$run_status" -ne 0 ]; then
    echo "FAIL resets: the $level model ended with status $run_status, see $model.run.log"
    status=1
  fi
  for part in $parts; do
    if grep -q "^FAIL $part:" "$model.run.log"; then
      status=1
    elif ! grep -q "^PASS $part\$" "$model.run.log"; then
      echo "FAIL $part: no verdict, see $model.run.log"
      status=1
    fi
  done
done

if [ "$status" -eq 0 ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
  exit 1
fi
