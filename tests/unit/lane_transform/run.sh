#!/usr/bin/env bash
# Unit test of lane_transform against the Python golden and the reference model
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
out="$root/build/unit_transform"
mkdir -p "$out"

# The golden is compared with the reference model on every symbol
python3 "$here/make_case.py" "$out/case" --model "$root/model/umnak_model.py"

verilator --binary --timing --assert -Wno-fatal -j 2 \
  --top-module tb_lane_transform --Mdir "$out/obj_dir" -o tb_lane_transform \
  "$root"/rtl/macros/fakeram_256x128.sv "$root"/rtl/macros/fakeram7_256x32.sv \
  "$root"/rtl/common/sram_256x128.sv "$root"/rtl/common/sram_256x32.sv \
  "$root"/rtl/lane/lane_feed_writer.sv "$root"/rtl/lane/lane_butterfly.sv \
  "$root"/rtl/lane/lane_transform.sv "$here/tb_lane_transform.sv" > "$out/build.log" 2>&1 \
  || { tail -n 40 "$out/build.log"; exit 1; }

cd "$out/case"
timeout 600 "$out/obj_dir/tb_lane_transform" | tee "$out/sim.log"
grep -q '^UNIT PASS$' "$out/sim.log"
