#!/bin/bash
# Builds and runs the translation core and splitter testbenches, the splitter over several seeds.
# Usage: tests/unit/rbt_xlate_split.sh [seeds] [build folder]
set -euo pipefail
cd "$(dirname "$0")/../.."

seeds=${1:-3}
out=${2:-build/unit-xlate}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

declare -A sources
sources[rbt_xlate_tb]="rtl/rbt_pkg.sv rtl/rbt_xlate.sv rtl/rbt_xlate_queue.sv rtl/rbt_cache_bank.sv rtl/rbt_miss.sv
  rtl/rbt_sram_64x256.sv rtl/rbt_clock_gate.sv tb/macros/fakeram7_64x256.sv"
sources[rbt_split_tb]="rtl/rbt_pkg.sv rtl/rbt_split.sv rtl/rbt_clock_gate.sv"

declare -A runs
runs[rbt_xlate_tb]=1
runs[rbt_split_tb]=$seeds

failed=0
for tb in rbt_xlate_tb rbt_split_tb; do
  rm -rf "${out:?}/$tb"
  # shellcheck disable=SC2086
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$tb" -Mdir "$out/$tb" -o "$tb" \
    ${sources[$tb]} "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "tests/unit/$tb.sv" \
    >"$out/$tb.build.log" 2>&1 || { tail -20 "$out/$tb.build.log"; exit 1; }

  bad=0
  for seed in $(seq 1 "${runs[$tb]}"); do
    log=$out/$tb/run_$seed.log
    timeout 600 "$out/$tb/$tb" +seed="$seed" >"$log" 2>&1 || true
    grep -E "^  shape|^NOTE" "$log" || true
    if grep -q -E "ERROR|%Error" "$log" || ! grep -q "^PASS $tb" "$log"; then
      bad=$((bad + 1))
      grep -m 5 -E "ERROR|FAIL|%Error" "$log" || tail -n 3 "$log"
    fi
  done
  if [ "$bad" -ne 0 ]; then
    echo "FAIL $tb: $bad of ${runs[$tb]} runs"
    failed=1
  else
    echo "PASS $tb: ${runs[$tb]} runs"
  fi
done
exit "$failed"
