#!/bin/bash
# Builds and runs the ATS and control register testbenches over several seeds, then parses the units with read_slang.
# Usage: tests/unit/rbt_ats_csr.sh [seeds]
set -euo pipefail
cd "$(dirname "$0")/../.."

seeds=${1:-10}
out=build/unit-ats
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
mkdir -p "$out"

declare -A sources
sources[rbt_ats_tb]="rtl/rbt_pkg.sv rtl/rbt_ats_q.sv rtl/rbt_ats_inv.sv rtl/rbt_ats.sv rtl/rbt_clock_gate.sv"
sources[rbt_csr_tb]="rtl/rbt_pkg.sv rtl/rbt_csr_count.sv rtl/rbt_csr.sv rtl/rbt_clock_gate.sv"

failed=0
for tb in rbt_ats_tb rbt_csr_tb; do
  rm -rf "$out/$tb"
  # shellcheck disable=SC2086
  verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module "$tb" -Mdir "$out/$tb" -o "$tb" \
    ${sources[$tb]} "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "tests/unit/$tb.sv" >"$out/$tb.build.log" 2>&1 || { tail -20 "$out/$tb.build.log"; exit 1; }
  bad=0
  for seed in $(seq 1 "$seeds"); do
    log=$out/$tb/run_$seed.log
    timeout 300 "$out/$tb/$tb" +verilator+seed+"$seed" +verilator+rand+reset+2 >"$log" 2>&1 || true
    if grep -q -E "ERROR|%Error" "$log" || ! grep -q "^PASS $tb" "$log"; then
      bad=$((bad + 1))
      grep -m 5 -E "ERROR|FAIL|%Error" "$log" || tail -n 3 "$log"
    fi
  done
  if [ "$bad" -ne 0 ]; then
    echo "FAIL $tb: $bad of $seeds seeds"
    failed=1
  else
    echo "PASS $tb: $seeds seeds"
  fi
done

# PARSE CHECK
# The clock gate's cell comes in as a blackbox from its Liberty file.
for top in rbt_ats rbt_csr; do
  if [ "$top" = rbt_ats ]; then files=${sources[rbt_ats_tb]}; else files=${sources[rbt_csr_tb]}; fi
  if yosys -q -p "read_liberty -lib $cell_lib; read_slang $files --top $top; hierarchy -check -top $top" >"$out/$top.yosys.log" 2>&1; then
    echo "PASS read_slang $top"
  else
    tail -5 "$out/$top.yosys.log"
    echo "FAIL read_slang $top"
    failed=1
  fi
done
exit "$failed"
