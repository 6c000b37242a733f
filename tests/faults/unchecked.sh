#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: tests/faults/unchecked.sh PATCH|- [OUT]" >&2
  exit 2
fi
patch_file=$1
name=$(basename "$patch_file" .patch)
[ "$patch_file" = - ] && name=clean
out=${2:-build/faults/unchecked/$name}
jobs=${JOBS:-4}
run_seconds=${RUN_SECONDS:-300}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# COPY
rm -rf "$out"
mkdir -p "$out/src" "$out/logs"
cp -r rtl tb tests design.json "$out/src/"

# FAULT
if [ "$patch_file" != - ]; then
  patch -p1 -s -d "$out/src" < "$patch_file"
fi

# GATE CHECKS OUT
# The wrappers' checks are taken out so that only the ports can show the fault,
# as in a netlist run or a mutant. Each wrapper must lose exactly one check.
for wrapper in "$out"/src/rtl/rbt_sram_*.sv; do
  perl -0 -i -pe '$n = s/\n  always_ff \@\(posedge clk\) begin\n    assert \(!\(ce === .*?\n  end\n//s; END { exit($n == 1 ? 0 : 3) }' "$wrapper" \
    || { echo "unchecked: no gate check found in $wrapper" >&2; exit 1; }
  if grep -q 'assert' "$wrapper"; then
    echo "unchecked: $wrapper still holds an assertion" >&2
    exit 1
  fi
done

# BUILD
read -r top period < <(python3 -c '
import json; d = json.load(open("design.json"))
print(d["bench"]["top"], d["clocks"][0]["period_ns"])')
mapfile -t design_files < <(python3 -c '
import json; d = json.load(open("design.json"))
print("\n".join(d["files"]))')
mapfile -t bench_files < <(python3 -c '
import json; d = json.load(open("design.json"))
print("\n".join(d["bench"]["files"]))')
mapfile -t plusargs < <(python3 -c '
import json; d = json.load(open("design.json"))
print("\n".join(d["bench"]["plusargs"]))')

(
  cd "$out/src"
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module "$top" \
    --build-jobs "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Mdir obj -o bench \
    "${design_files[@]}" tb/macros/*.sv \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "${bench_files[@]}"
) > "$out/build.log" 2>&1 || { tail -20 "$out/build.log" >&2; echo "unchecked: build failed" >&2; exit 1; }

# RUNS
# A run that fails, stops or hangs catches the fault. The runs start from the
# copy's root, as sign-off starts them from the project's.
caught=0
missed=0
for args in "${plusargs[@]}"; do
  log=$out/logs/$(echo "$args" | tr ' ' ',' | tr -d '+').log
  status=0
  (cd "$out/src" && timeout "$run_seconds" obj/bench $args "+period_ns=$period") > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    missed=$((missed + 1))
    echo "$name $args: passes"
  else
    caught=$((caught + 1))
    echo "$name $args: fails (exit $status) $(grep -m1 'BENCH FAIL\|%Error\|Error' "$log" || tail -1 "$log")"
  fi
done
echo "$name: $caught runs fail, $missed runs pass"

# The copy and its build are removed, because sign-off's faults check copies
# the build folder for every fault.
rm -rf "$out/src"
