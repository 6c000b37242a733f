#!/bin/bash
# usage: tests/sram_model.sh [seeds] [model folder]
set -euo pipefail
cd "$(dirname "$0")/.."

seeds=${1:-4}
models=${2:-tb/macros}
out=build/clocks/sram_model_tb

rm -rf "$out"
verilator --binary --timing -j 2 --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
  --top-module sram_model_tb -Mdir "$out" -o sram_model_tb \
  tests/sram_model_tb.sv rtl/rbt_sram_256x128.sv rtl/rbt_sram_64x256.sv rtl/rbt_sram_256x64.sv \
  "$models"/fakeram_256x128.* "$models"/fakeram7_64x256.* "$models"/fakeram_256x64.* \
  >"$out.build.log" 2>&1 || { tail -20 "$out.build.log"; exit 1; }

failed=0
for seed in $(seq 1 "$seeds"); do
  log=$out/run_$seed.log
  "$out"/sram_model_tb +seed="$seed" >"$log" 2>&1 || true
  if grep -q -E "ERROR|%Error" "$log" || ! grep -q "^PASS sram_model_tb" "$log"; then
    failed=$((failed + 1))
    grep -m 3 -E "ERROR|FAIL|%Error" "$log" || tail -n 3 "$log"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL sram_model: $failed of $seeds seeds"
  exit 1
fi
echo "PASS sram_model: $seeds seeds"
