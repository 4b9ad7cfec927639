#!/bin/bash
# ---------------------------------------------------------------------------
# run_bench.sh  build a testbench in Verilator on an RTL tree and run it
# ---------------------------------------------------------------------------
# usage: scripts/run_bench.sh BENCH TREE WORK [RUN..] [-- PLUSARGS..]
#   BENCH  the bench's top module, whose source is tb/BENCH.sv
#   TREE   folder with rtl/ (. for the design of record, or another release)
#   WORK   build folder for the model and the logs
# Runs from the project root, since the benches read tests/cases/RUN/.
# Quick runs while working; the sign-off command runs the benches of record.

set -u
bench=$1
tree=$2
work=$3
shift 3

runs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  runs+=("$1")
  shift
done
[ "${1:-}" = "--" ] && shift
extra=("$@")
[ ${#runs[@]} -gt 0 ] || { echo "run_bench.sh: no runs named"; exit 2; }
[ -f "tb/$bench.sv" ] || { echo "run_bench.sh: no bench tb/$bench.sv"; exit 2; }

files=($(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
for file in "${files[@]}"; do
  [ -f "$tree/$file" ] || { echo "run_bench.sh: no $tree/$file"; exit 2; }
done

# the kit's SRAM and clock gate models, as the Makefile's KIT_MODELS
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")

mkdir -p "$work"
if [ ! -x "$work/obj/$bench" ] || [ -n "$(find "$tree/rtl" "tb/$bench.sv" -newer "$work/obj/$bench" | head -1)" ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module "$bench" -o "$bench" --Mdir "$work/obj" -j 4 \
    "${models[@]}" "${files[@]/#/$tree/}" "tb/$bench.sv" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; exit 1; }
fi

status=0
for run in "${runs[@]}"; do
  log="$work/$run.log"
  start=$(date +%s.%N)
  "$work/obj/$bench" +test="$run" "${extra[@]}" +period_ns=8.680 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $code -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-18s BENCH PASS  %6.1f s\n' "$run" "$seconds"
  else
    printf '%-18s BENCH FAIL  %6.1f s  exit %d  (%s)\n' "$run" "$seconds" "$code" "$log"
    status=1
  fi
done
exit $status
