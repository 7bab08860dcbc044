#!/usr/bin/env bash
# Plays umnak_lane over a run of symbols at TAPS 8 and 12 and compares it with the reference model
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
out="$root/build/unit_play"
model="${MODEL:-$root/model/umnak_model.py}"
mkdir -p "$out"

for taps in ${TAPS_LIST:-8 12}; do
  work="$out/taps$taps"
  verilator --binary --timing --assert -Wno-fatal -j 2 -GTAPS="$taps" \
    --top-module tb_lane_play --Mdir "$work/obj_dir" -o tb_lane_play \
    "$root"/rtl/macros/*.sv "$root"/rtl/common/*.sv "$root"/rtl/lane/*.sv \
    "$here/tb_lane_play.sv" > "$work/build.log" 2>&1 \
    || { tail -n 40 "$work/build.log"; exit 1; }

  for case in steady drift; do
    dir="$work/$case"
    rm -rf "$dir"
    python3 "$here/make_case.py" "$dir" --taps "$taps" --case "$case" --model "$model"
    periods="$(awk '$1 == "periods" {print $2}' "$dir/expect_end.txt")"

    (cd "$dir" && timeout 600 "$work/obj_dir/tb_lane_play" +periods="$periods") > "$dir/sim.log" 2>&1 \
      || { tail -n 20 "$dir/sim.log"; echo "UNIT FAIL"; exit 1; }
    if grep -q "UNIT FAIL\|%Error\|Assertion failed" "$dir/sim.log"; then
      tail -n 20 "$dir/sim.log"
      echo "UNIT FAIL"
      exit 1
    fi

    echo "TAPS $taps, $case:"
    python3 "$here/check.py" "$dir"
  done
done

echo "UNIT PASS"
