#!/bin/bash
# Sequential equivalence of one RTL unit and its mutant, from reset
#   tools/mutants/prove.sh OUT_DIR PATCH TOP RESET_INPUT [NAME=VALUE..] -- SOURCES..
# NAME=VALUE words before -- are the unit's parameters. The exit is the
# checker's on the mutant (0 equal, 1 differs, 2 no answer), or 4 when the
# mutant's netlist could not be shown to match its RTL, or 5 when a step
# before the checks failed.
set -euo pipefail
trap 'exit 5' ERR

out=$1 patch=$2 top=$3 reset=$4
shift 4
params=()
while [ "$1" != "--" ]; do
  params+=(-G "$1")
  shift
done
shift
sources=("$@")

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=${PROOF_THREADS:-3}
budget=${PROOF_BUDGET_S:-900}
libs=()
lib_flags=()
for group in SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz \
    SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz; do
  libs+=("$platform/lib/NLDM/asap7sc7p5t_$group")
  lib_flags+=(--lib "$platform/lib/NLDM/asap7sc7p5t_$group")
done

# SRAMs are boxes, compared at their pins, and their libraries come last.
macro_flags=()
for macro in fakeram_256x128 fakeram7_256x32 fakeram7_128x64; do
  libs+=("$platform/lib/NLDM/$macro.lib")
  macro_flags+=(--lib "$platform/lib/NLDM/$macro.lib")
done
lib_flags+=("${macro_flags[@]}")

# Sources, as written and mutated
# The checker refuses paths through a link, so the folder is taken by its real path.
rm -rf "$out"
mkdir -p "$out/in/golden" "$out/in/mutant"
out=$(realpath "$out")
cp --parents "${sources[@]}" "$out/in/golden"
cp --parents "${sources[@]}" "$out/in/mutant"
patch -s -p1 -d "$out/in/mutant" --no-backup-if-mismatch < "$patch"
golden_sources=("${sources[@]/#/$out/in/golden/}")
mutant_sources=("${sources[@]/#/$out/in/mutant/}")

# Word-level references of both, and the mutant synthesized
gatesyn ref --top "$top" "${params[@]}" "${macro_flags[@]}" --findings "$out/in/golden.v.found" --threads "$threads" \
  -o "$out/in/golden.v" "${golden_sources[@]}" > "$out/golden.log" 2>&1
gatesyn ref --top "$top" "${params[@]}" "${macro_flags[@]}" --findings "$out/in/mutant.v.found" --threads "$threads" \
  -o "$out/in/mutant.v" "${mutant_sources[@]}" > "$out/mutant.log" 2>&1
gatesyn --top "$top" "${params[@]}" "${lib_flags[@]}" --threads "$threads" --same-polarity \
  --stages "$out/in/stages" -o "$out/in/mutant_net.v" "${mutant_sources[@]}" > "$out/synth.log" 2>&1

# Jobs: the mutant's netlist against the unit as written (the claim), and
# against the mutant's own RTL (synthesis kept the mutant)
job() {
  local name=$1 reference=$2 mode=$3
  {
    echo "input_paths:"
    echo "  - ['in/$reference', 'in/$reference.boxes']"
    echo "  - ['in/mutant_net.v', 'in/$reference.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: $mode"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "reset: {$reset: 1}"
    echo "reset_cycles: 1"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: $name.json"
    echo "log_file: $name.eqlog"
    echo "trace_vcd: $name.vcd"
  } > "$out/$name.yaml"
}
job equal golden.v reset
job faithful mutant.v replace

cd "$out"
trap - ERR
run() {
  local name=$1 result=0
  /usr/bin/time -f "%e s wall" -o "$name.time" eqcheck --config "$name.yaml" > "$name.log" 2>&1 || result=$?
  echo "$name: exit $result, $(tail -1 "$name.time")"
  grep -h 'Verdict' "$name.log" | sed 's/^.*Verdict: /  /'
  return $result
}

# A netlist that differs from its own RTL says nothing of the mutant, so that
# ends the run with exit 4.
run faithful || exit 4
run equal
