#!/bin/bash
# usage: tests/clock_gen.sh [seeds] [rtl folder]
set -euo pipefail
cd "$(dirname "$0")/.."

seeds=${1:-20}
rtl=${2:-rtl}
out=build/clocks/clock_gen_tb
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

rm -rf "$out"
verilator --binary --timing -j 2 --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-assign unique --x-initial unique --top-module clock_gen_tb -Mdir "$out" -o clock_gen_tb \
  tests/clock_gen_tb.sv \
  "$rtl"/rbt_clock_gen.sv "$rtl"/rbt_clock_mux.sv "$rtl"/rbt_clock_gate.sv "$rtl"/rbt_reset_sync.sv \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v >"$out.build.log" 2>&1 || { tail -20 "$out.build.log"; exit 1; }

failed=0
for seed in $(seq 1 "$seeds"); do
  log=$out/run_$seed.log
  "$out"/clock_gen_tb +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 >"$log" 2>&1 || true
  if grep -q -E "ERROR|%Error" "$log" || ! grep -q "^PASS clock_gen_tb" "$log"; then
    failed=$((failed + 1))
    grep -m 5 -E "ERROR|FAIL|%Error" "$log" || tail -n 3 "$log"
  fi
done

grep -h "^NOTE" "$out"/run_1.log || true
if [ "$failed" -ne 0 ]; then
  echo "FAIL clock_gen: $failed of $seeds seeds"
  exit 1
fi
echo "PASS clock_gen: $seeds seeds"
