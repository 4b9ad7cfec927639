#!/bin/bash
# ---------------------------------------------------------------------------
# run_locked.sh  the locked testbench's runs on a patched RTL tree
# ---------------------------------------------------------------------------
# usage: eco/run_locked.sh TREE WORK
# Runs from the project root, so the bench reads the locked tests/cases/.

set -u
tree=$1
work=$2

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
files=($(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
runs=($(python3 -c "import json; print(' '.join(p.split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))"))

mkdir -p "$work"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module cumin_mrx_tb -o cumin_mrx_tb --Mdir "$work/obj" -j 4 \
  "${models[@]}" "${files[@]/#/$tree/}" tb/cumin_mrx_tb.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }

status=0
for run in "${runs[@]}"; do
  log="$work/$run.log"
  start=$(date +%s.%N)
  "$work/obj/cumin_mrx_tb" +test="$run" +period_ns=8.680 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $code -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-14s BENCH PASS  %6.1f s\n' "$run" "$seconds"
  else
    printf '%-14s BENCH FAIL  %6.1f s  (%s)\n' "$run" "$seconds" "$log"
    status=1
  fi
done
exit $status
