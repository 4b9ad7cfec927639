#!/bin/bash
# ---------------------------------------------------------------------------
# run_bench.sh  build the release 1.4 pause_tb in Verilator and run it
# ---------------------------------------------------------------------------
# usage: eco/run_bench.sh TREE WORK [RUN..] [-- PLUSARGS..]
#   TREE  folder with rtl/ (a patched copy, or . for release 1.3)
#   WORK  build folder for the model and the logs
# Runs from the project root, since the bench reads eco/cases/RUN/.

set -u
tree=$1
work=$2
shift 2

runs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  runs+=("$1")
  shift
done
[ "${1:-}" = "--" ] && shift
extra=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(pause_full f1_pause f2_cut pause_mod cut_slot race_terms race_first
                                pause_core_reset pause_cfg_reset pause_bist bist_slot2 set_taken
                                race_slot2 cut_no_hold cut_mixed cut_mixed_reverse hold_bist
                                hold_core_reset cut_gap)

files=($(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

# the kit's SRAM and clock gate models, as the Makefile's KIT_MODELS
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")

mkdir -p "$work"
if [ ! -x "$work/obj/pause_tb" ] || [ -n "$(find "$tree/rtl" eco/tb -newer "$work/obj/pause_tb" | head -1)" ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module pause_tb -o pause_tb --Mdir "$work/obj" -j 4 \
    "${models[@]}" "${files[@]/#/$tree/}" eco/tb/pause_tb.sv > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; exit 1; }
fi

status=0
for run in "${runs[@]}"; do
  log="$work/$run.log"
  start=$(date +%s.%N)
  "$work/obj/pause_tb" +test="$run" "${extra[@]}" +period_ns=8.680 > "$log" 2>&1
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
